# Flat static IR drop with all four slices in place

source flow/common/asap7.tcl
set_thread_count $::env(THREADS)
set out $::env(IR_OUT)
file mkdir $out

foreach path [list $::env(IR_TOP_DB) $::env(IR_SLICE_DB)] {
  if {![file readable $path]} {
    puts "FAIL missing input $path"
    exit 1
  }
}

# Read the SRAM views alone, for units. With the cells' Liberty loaded, the solver would add the
# timer's own power estimate of every cell to the planned power set below.
foreach macro {fakeregfile_64x64 fakeram7_64x28} {
  read_liberty $asap7_dir/lib/NLDM/$macro.lib
}
read_db $::env(IR_TOP_DB)
read_lef -library $asap7_dir/lef/fakeram_256x64.lef
asap7_parasitics
puts "ir flat: read $::env(IR_TOP_DB)"

# The platform leaves V7, V8, M8 and M9 without resistance; use the extraction rules' figures.
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set supply 0.7
set scale 1.25
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 3.0}]

# Standard cells draw planned power by area; taps, endcaps and fill draw none.
proc powered {master} {
  expr {![$master isBlock] && ![$master isEndCap] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]}
}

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

# the slice's database, with its own grid
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(IR_SLICE_DB)
set slice_block [[$slice_db getChip] getBlock]
puts "ir flat: read $::env(IR_SLICE_DB)"

# Spread the cells' planned power-virus power by area over the top and the four slices, and count
# every SRAM at its planned power, in mW at 1.0 times.
set sram_power 2.5
set cell_power 55.0
set top_cell_area [cell_area $block]
set slice_cell_area [cell_area $slice_block]
set density [expr {$cell_power / ($top_cell_area + 4 * $slice_cell_area)}]
set slice_srams 0
foreach inst [$slice_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr slice_srams
  }
}
set top_srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "sf_slice"} {
    incr top_srams
  }
}
set total [expr {$cell_power + (4 * $slice_srams + $top_srams) * $sram_power}]
puts [format "ir flat: cells %.0f um2 in the top and %.0f um2 in each slice, %d SRAMs, %.1f mW at 1.0 x, %.1f mW at %.2f x" \
  $top_cell_area $slice_cell_area [expr {4 * $slice_srams + $top_srams}] $total [expr {$scale * $total}] $scale]

# Bumps on a 50 um grid centred on the die, VDD and VSS alternating, each with a 16 um pad
set pitch 50.0
set pad 16.0
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set columns [expr {int(($width - $pad) / $pitch) + 1}]
set rows [expr {int(($height - $pad) / $pitch) + 1}]
set x0 [expr {round(($width - $pitch * ($columns - 1)) / 2.0)}]
set y0 [expr {round(($height - $pitch * ($rows - 1)) / 2.0)}]
foreach net {VDD VSS} {
  set file [open $out/$net.vsrc w]
  set count 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {($column + $row) % 2 == ($net eq "VDD" ? 0 : 1)} {
        puts $file "[expr {$x0 + $pitch * $column}],[expr {$y0 + $pitch * $row}],$pad,[expr {$net eq "VDD" ? $supply : 0.0}]"
        incr count
      }
    }
  }
  close $file
  puts "ir flat: $net fed by $count bumps"
}

# Copy each slice's cells and grid into the top where the slice stands, then drop the slice itself,
# so that the slices' own straps and rails carry their current. Fill and taps draw nothing and stay out.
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
set copied 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "sf_slice"} continue
  set name [$slice getName]
  set orientation [$slice getOrient]
  set box [$slice getBBox]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  foreach inst [$slice_block getInsts] {
    set source [$inst getMaster]
    if {![powered $source] && ![$source isBlock]} continue
    set master [[ord::get_db] findMaster [$source getName]]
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
  incr copied
  puts "ir flat: $name copied in flat, $orientation"
}
if {$copied != 4} {
  puts "FAIL $copied slices found in $::env(IR_TOP_DB), not 4"
  exit 1
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Give every instance its planned power at the scale
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power $sram_power
  } elseif {[powered $master]} {
    set power [expr {$density * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power * 1e-3}]
}

# Solve each rail and keep the worst drop at an instance pin from the solver's voltage file
set failures 0
set figures {}
foreach net {VDD VSS} {
  set voltages $out/${net}_voltage.csv
  file delete $voltages
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $voltages
  if {![file readable $voltages]} {
    puts "FAIL the solver wrote no voltages for $net"
    exit 1
  }
  set worst 0.0
  set where ""
  set pins 0
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    incr pins
    if {$drop > $worst} {
      set worst $drop
      set where "$name ($x, $y)"
    }
  }
  close $file
  if {$pins == 0} {
    puts "FAIL no instance pins in the voltages of $net"
    exit 1
  }
  set percent [expr {100 * $worst / $supply}]
  puts [format "ir flat: %s worst %.2f mV, %.2f%% of %.2f V at %.2f x, at %s (%d pins)" \
    $net [expr {1e3 * $worst}] $percent $supply $scale $where $pins]
  lappend figures [format "%s %.2f%%" $net $percent]
  if {$percent > $limit_pct} {
    incr failures
  }
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "%s ir flat: %s at %.2f x planned power-virus power, flat solve with four slices, limit %.1f%% a rail" \
  $verdict [join $figures ", "] $scale $limit_pct]
exit [expr {$failures == 0 ? 0 : 1}]
