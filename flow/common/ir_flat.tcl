# Planned-power IR drop, flat with the slices

# Standard cells draw planned power by area; taps, endcaps and fill draw none.
proc ir_powered {master} {
  expr {![$master isBlock] && ![$master isEndCap] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]}
}

# cell area of a block in um2
proc ir_cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[ir_powered $master]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Read the SRAM views alone, for units. The solver adds the timer's own power estimate of every
# instance whose Liberty is loaded to the planned power, so the cells' views stay out, and the top's
# three SRAMs draw about 1 mW more than planned.
proc ir_read_top {database macros} {
  global asap7_dir
  foreach macro $macros {
    read_liberty $asap7_dir/lib/NLDM/$macro.lib
  }
  read_db $database
  read_lef -library $asap7_dir/lef/fakeram_256x64.lef
  asap7_parasitics

  # The platform leaves V7, V8, M8 and M9 without resistance. Give M8 and M9 M7's 0.401 ohm a
  # square over their 40 nm width, as the sign-off command does.
  set_layer_rc -via V7 -resistance 8.20E-03
  set_layer_rc -via V8 -resistance 6.30E-03
  set_layer_rc -layer M8 -resistance 1.0025E-02
  set_layer_rc -layer M9 -resistance 1.0025E-02
}

# Read a database for the solver without any Liberty view, and give each layer the kit's
# resistance in ohm a square or a cut. The solver adds the timer's own power of every instance
# whose Liberty is loaded, the SRAMs' too, to the power set on it. The kit gives M8 and M9 no
# resistance, and they take M7's, as the sign-off command does.
proc ir_read_database {path} {
  read_db $path
  set tech [ord::get_db_tech]
  foreach {layer ohms} {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
  } {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Read a second database, such as the slice's, and return its block
proc ir_read_block {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

# Place bumps on a grid centred on the die, VDD and VSS alternating. Returns the columns, the rows,
# the first bump and each net's bumps, in um.
proc ir_bumps {die pitch pad} {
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
  list $columns $rows $x0 $y0 $bumps
}

# Write one net's bumps as the solver's voltage sources.
proc ir_write_sources {path bumps pad voltage} {
  set file [open $path w]
  foreach bump $bumps {
    lassign $bump x y
    puts $file "$x,$y,$pad,$voltage"
  }
  close $file
}

# Move a point of the slice to where the slice stands in the top, given the frame (orientation,
# origin and slice size).
proc ir_moved {frame x y} {
  lassign $frame orientation origin_x origin_y width height
  switch $orientation {
    R0 { list [expr {$origin_x + $x}] [expr {$origin_y + $y}] }
    MY { list [expr {$origin_x + $width - $x}] [expr {$origin_y + $y}] }
    MX { list [expr {$origin_x + $x}] [expr {$origin_y + $height - $y}] }
    R180 { list [expr {$origin_x + $width - $x}] [expr {$origin_y + $height - $y}] }
  }
}

# Copy each slice's cells and grid into the top where the slice stands, then drop the slice itself,
# so that the slices' own straps and rails carry their current. With powered_only set, fill and taps
# stay out. Returns the number of slices copied.
proc ir_copy_slices {block slice_block label powered_only} {
  set tech [ord::get_db_tech]
  set turned {
    R0 {R0 R0 MX MX MY MY R180 R180}
    MY {R0 MY MX R180 MY R0 R180 MX}
    MX {R0 MX MX R0 MY R180 R180 MY}
    R180 {R0 R180 MX MY MY MX R180 R0}
  }
  set slice_die [$slice_block getDieArea]
  set copied 0
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "sf_slice"} continue
    set name [$slice getName]
    set orientation [$slice getOrient]
    set box [$slice getBBox]
    set frame [list $orientation [$box xMin] [$box yMin] [$slice_die dx] [$slice_die dy]]

    # cells
    foreach inst [$slice_block getInsts] {
      set template [$inst getMaster]
      if {$powered_only && ![ir_powered $template] && ![$template isBlock]} continue
      set master [[ord::get_db] findMaster [$template getName]]
      set copy [odb::dbInst_create $block $master $name/[$inst getName]]
      $copy setOrient [dict get [dict get $turned $orientation] [$inst getOrient]]
      set cell [$inst getBBox]
      lassign [ir_moved $frame [$cell xMin] [$cell yMin]] x1 y1
      lassign [ir_moved $frame [$cell xMax] [$cell yMax]] x2 y2
      $copy setLocation [expr {min($x1, $x2)}] [expr {min($y1, $y2)}]
      $copy setPlacementStatus FIRM
    }

    # straps, rails and vias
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
            odb::dbSBox_create $swire $via {*}[ir_moved $frame $x $y] [$shape getWireShapeType]
          } else {
            lassign [ir_moved $frame [$shape xMin] [$shape yMin]] x1 y1
            lassign [ir_moved $frame [$shape xMax] [$shape yMax]] x2 y2
            odb::dbSBox_create $swire [$tech findLayer [[$shape getTechLayer] getName]] \
              [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] [$shape getWireShapeType]
          }
        }
      }
    }

    odb::dbInst_destroy $slice
    incr copied
    puts "$label: $name copied in flat, $orientation"
  }

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  return $copied
}

# Give every instance its planned power (mW at 1.0 times) times a scale. Where slice_power is given,
# each slice still in place draws it as one sink.
proc ir_set_power {block scale density sram_power {slice_power {}}} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$slice_power ne "" && [$master getName] eq "sf_slice"} {
      set power $slice_power
    } elseif {[$master isBlock]} {
      set power $sram_power
    } elseif {[ir_powered $master]} {
      set power [expr {$density * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    } else {
      continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power * 1e-3}]
  }
}

# Read the worst drop at an instance pin from the solver's voltage file. Returns the drop in V, the
# pin's instance and place, and the number of pins read.
proc ir_worst_drop {voltages net supply} {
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
  list $worst $where $pins
}
