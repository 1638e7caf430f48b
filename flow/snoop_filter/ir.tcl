# snoop_filter early IR drop with the planned power

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)

# Read the SRAM views alone, for units. With the cells' Liberty loaded, the solver adds the timer's own
# power estimate of every cell to the planned power set below.
foreach macro $top_macros {
  read_liberty $asap7_dir/lib/NLDM/$macro.lib
}
read_db $::env(TOP_DIR)/4_place.odb
read_lef -library $asap7_dir/lef/fakeram_256x64.lef
asap7_parasitics

# The platform leaves V7, V8, M8 and M9 without resistance; use the extraction rules' figures.
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set supply 0.7
file mkdir $::env(TOP_DIR)/ir
set summary [open $::env(TOP_DIR)/ir/summary.txt w]

# Standard cells draw planned power by area; taps, endcaps and fill draw none.
proc powered {master} {
  expr {![$master isBlock] && ![$master isEndCap] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]}
}

# cell area of a block in um2
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[powered $master]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# the slice's placed database, with its own grid
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(SLICE_DATABASE)
set slice_block [[$slice_db getChip] getBlock]

# Spread the cells' planned power-virus power by area over the top and the four slices, and count
# every SRAM at its planned power, in mW at 1.0 times.
set sram_power 2.5
set cell_power 55.0
set top_cell_area [cell_area $block]
set slice_cell_area [cell_area $slice_block]
set density [expr {$cell_power / ($top_cell_area + 4 * $slice_cell_area)}]
set slice_power [expr {8 * $sram_power + $density * $slice_cell_area}]
puts [format "ir: cells %.0f um2 in the top and %.0f um2 in each slice, %.4f mW/um2" $top_cell_area $slice_cell_area $density]
puts [format "ir: each slice %.2f mW, the top's cells %.2f mW and SRAMs %.2f mW, %.1f mW in all" $slice_power \
  [expr {$density * $top_cell_area}] [expr {3 * $sram_power}] [expr {4 * $slice_power + $density * $top_cell_area + 3 * $sram_power}]]

# Bumps on a 50 um grid centred on the die, VDD and VSS alternating, each with a 16 um pad.
set pitch 50.0
set pad 16.0
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set columns [expr {int(($width - $pad) / $pitch) + 1}]
set rows [expr {int(($height - $pad) / $pitch) + 1}]
set x0 [expr {round(($width - $pitch * ($columns - 1)) / 2.0)}]
set y0 [expr {round(($height - $pitch * ($rows - 1)) / 2.0)}]
set bumps {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    dict lappend bumps $net [list [expr {$x0 + $pitch * $column}] [expr {$y0 + $pitch * $row}]]
  }
}
puts "ir: $columns x $rows bumps from ($x0, $y0) um, [llength [dict get $bumps VDD]] VDD and [llength [dict get $bumps VSS]] VSS"

# Write each net's bumps for the solver, and for signoff the feed points under each pad: every
# crossing of the net's M9 and M8 straps inside the pad.
set points [open $::env(TOP_DIR)/ir/power_sources.toml w]
foreach net {VDD VSS} {
  set file [open $::env(TOP_DIR)/ir/$net.vsrc w]
  set m9 {}
  set m8 {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend m9 [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      } elseif {$layer eq "M8"} {
        lappend m8 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set lines {}
  set count 0
  foreach bump [dict get $bumps $net] {
    lassign $bump x y
    puts $file "$x,$y,$pad,[expr {$net eq "VDD" ? $supply : 0.0}]"
    set feeds {}
    foreach strap_x [lsort -real -unique $m9] {
      if {abs($strap_x - $x) > $pad / 2} continue
      foreach strap_y [lsort -real -unique $m8] {
        if {abs($strap_y - $y) <= $pad / 2} {
          lappend feeds "\[\"M9\", $strap_x, $strap_y\]"
        }
      }
    }
    lappend lines "  [join $feeds {, }]"
    incr count [llength $feeds]
  }
  close $file
  puts $points "sources.$net = \[\n[join $lines ",\n"]\n\]"
  puts "ir: $net has $count feed points under its pads"
}
close $points

# Give every instance its planned power at a scale, solve both nets, and keep the worst drop at an
# instance pin from the solver's voltage file.
proc solve {label} {
  global block supply density sram_power slice_power summary
  foreach scale {1.0 1.25} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] eq "sf_slice"} {
        set power $slice_power
      } elseif {[$master isBlock]} {
        set power $sram_power
      } elseif {[powered $master]} {
        set power [expr {$density * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      } else {
        continue
      }
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power * 1e-3}]
    }
    foreach net {VDD VSS} {
      set voltages $::env(TOP_DIR)/ir/${label}_${net}_$scale.csv
      set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
      analyze_power_grid -net $net -vsrc $::env(TOP_DIR)/ir/$net.vsrc -voltage_file $voltages
      set worst 0.0
      set where ""
      set file [open $voltages]
      gets $file
      while {[gets $file line] >= 0} {
        lassign [split $line ,] name terminal layer x y voltage
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} {
          set worst $drop
          set where "$name ($x, $y)"
        }
      }
      close $file
      set line [format "%-5s %-4s %4.2f x: worst %5.2f mV, %4.2f%% of %.2f V, at %s" \
        $label $net $scale [expr {1e3 * $worst}] [expr {100 * $worst / $supply}] $supply $where]
      puts "ir: $line"
      puts $summary $line
      flush $summary
    }
  }
}

# the top alone, each slice a current sink on its M6 supply pins
solve top

# Copy each slice's cells and grid into the top where the slice stands, then drop the slice itself,
# so that the slices' own straps and rails carry their current.
proc moved {x y} {
  global origin_x origin_y slice_width slice_height orientation
  switch $orientation {
    R0 { list [expr {$origin_x + $x}] [expr {$origin_y + $y}] }
    MY { list [expr {$origin_x + $slice_width - $x}] [expr {$origin_y + $y}] }
    MX { list [expr {$origin_x + $x}] [expr {$origin_y + $slice_height - $y}] }
    R180 { list [expr {$origin_x + $slice_width - $x}] [expr {$origin_y + $slice_height - $y}] }
  }
}
set turned {
  R0 {R0 R0 MX MX MY MY R180 R180}
  MY {R0 MY MX R180 MY R0 R180 MX}
  MX {R0 MX MX R0 MY R180 R180 MY}
  R180 {R0 R180 MX MY MY MX R180 R0}
}
set slice_die [$slice_block getDieArea]
set slice_width [$slice_die dx]
set slice_height [$slice_die dy]
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "sf_slice"} continue
  set name [$slice getName]
  set orientation [$slice getOrient]
  set box [$slice getBBox]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  foreach inst [$slice_block getInsts] {
    set master [[ord::get_db] findMaster [[$inst getMaster] getName]]
    set copy [odb::dbInst_create $block $master $name/[$inst getName]]
    $copy setOrient [dict get [dict get $turned $orientation] [$inst getOrient]]
    set cell [$inst getBBox]
    lassign [moved [$cell xMin] [$cell yMin]] x1 y1
    lassign [moved [$cell xMax] [$cell yMax]] x2 y2
    $copy setLocation [expr {min($x1, $x2)}] [expr {min($y1, $y2)}]
    $copy setPlacementStatus FIRM
  }
  foreach net_name {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach source [[$slice_block findNet $net_name] getSWires] {
      foreach shape [$source getWires] {
        if {[$shape isVia]} {
          if {[$shape getTechVia] ne "NULL"} {
            set via [$tech findVia [[$shape getTechVia] getName]]
          } else {
            set via [$block findVia [[$shape getBlockVia] getName]]
            if {$via eq "NULL"} {
              set via [odb::dbVia_copy $block [$shape getBlockVia]]
            }
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via {*}[moved $x $y] [$shape getWireShapeType]
        } else {
          lassign [moved [$shape xMin] [$shape yMin]] x1 y1
          lassign [moved [$shape xMax] [$shape yMax]] x2 y2
          odb::dbSBox_create $swire [$tech findLayer [[$shape getTechLayer] getName]] \
            [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] [$shape getWireShapeType]
        }
      }
    }
  }
  odb::dbInst_destroy $slice
  puts "ir: $name copied in flat, $orientation"
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# all four slices in place
solve flat

close $summary
