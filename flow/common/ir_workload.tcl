# Workload power and grid variants for IR drop

proc ir_fail {message} {
  puts "FAIL $message"
  exit 1
}

# Read a sign-off power table into a dict of each instance's total power in W. The table writes
# names without the database's escapes, so the keys are compared with ir_key.
proc ir_read_power {path} {
  if {![file readable $path]} {
    ir_fail "missing power table $path"
  }
  set file [open $path]
  gets $file header
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
    close $file
    ir_fail "$path is not a power table (header: $header)"
  }
  set table {}
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set table [lindex $fields 0] [lindex $fields 5]
  }
  close $file
  if {[dict size $table] == 0} {
    ir_fail "no rows in the power table $path"
  }
  return $table
}

# a database name as the table writes it
proc ir_key {name} {
  string map {\\ {}} $name
}

# an environment setting, or its default
proc ir_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Read the power settings of a sign-off configuration: the power added to each instance of a macro
# (macro_mw, in W here) and each net's feed points (layer, x and y in um). Returns a dict with the
# keys added and sources.
proc ir_read_signoff_power {path} {
  if {![file readable $path]} {
    ir_fail "missing sign-off configuration $path"
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set added {}
  set sources {}
  set net ""
  foreach line $lines {
    if {$net ne ""} {
      if {[string trim $line] eq "\]"} {
        set net ""
        continue
      }
      set entries [regexp -all -inline {\["([A-Za-z0-9]+)", *([-0-9.]+), *([-0-9.]+)\]} $line]
      if {[llength $entries] / 4 != [regexp -all {\[} $line]} {
        ir_fail "$path: unparsed source line: $line"
      }
      foreach {- layer x y} $entries {
        dict lappend sources $net [list $layer $x $y]
      }
    } elseif {[regexp {^macro_mw} $line]} {
      if {![regexp {^macro_mw\.([A-Za-z0-9_]+) *= *([0-9.]+) *$} $line - master milliwatts]} {
        ir_fail "$path: unparsed macro power line: $line"
      }
      dict set added $master [expr {$milliwatts * 1e-3}]
    } elseif {[regexp {^sources\.([A-Za-z0-9_]+) *= *\[ *$} $line - net]} {
      dict set sources $net {}
    } elseif {[regexp {^sources} $line]} {
      ir_fail "$path: unparsed source line: $line"
    }
  }
  foreach net {VDD VSS} {
    if {![dict exists $sources $net] || [llength [dict get $sources $net]] == 0} {
      ir_fail "$path gives no feed points for $net"
    }
  }
  dict create added $added sources $sources
}

# Write a net's feed points as the solver's voltage sources, each a square as wide as the supply
# strap that it lies on. Fails on a point that lies on no strap of the net on its layer. Returns
# the number of points.
proc ir_write_points {block net points voltage path} {
  set file [open $path w]
  foreach point $points {
    lassign $point layer x y
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    set width 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
        if {$px >= [$shape xMin] && $px <= [$shape xMax] && $py >= [$shape yMin] && $py <= [$shape yMax]} {
          set width [expr {max($width, min([$shape getDX], [$shape getDY]))}]
        }
      }
    }
    if {$width == 0} {
      close $file
      ir_fail "feed point $layer ($x, $y) lies on no $net strap"
    }
    puts $file "$x,$y,[ord::dbu_to_microns $width],$voltage"
  }
  close $file
  llength $points
}

# Give every instance of a source block its power from the table, times the scale. Each SRAM draws
# its row plus the power that the sign-off configuration adds to its master (added, in W), as the
# sign-off command counts it. The slices are left to the caller. The mode is "set" to set each
# instance's power under its own name, "copied" to set it on the flat copy named prefix plus its
# name, where fill and taps are not copied and must draw nothing, or "sum" to set nothing. Returns
# the power in W at 1.0 times.
proc ir_table_power {source table scale added label mode {prefix ""}} {
  set missing {}
  set total 0.0
  set cells 0
  set drawing 0
  set srams 0
  set sram_total 0.0
  foreach inst [$source getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "sf_slice"} continue
    set name [$inst getName]
    if {![dict exists $table [ir_key $name]]} {
      lappend missing [ir_key $name]
      continue
    }
    set power [dict get $table [ir_key $name]]
    if {[$master isBlock]} {
      if {[dict exists $added [$master getName]]} {
        set power [expr {$power + [dict get $added [$master getName]]}]
      }
      set sram_total [expr {$sram_total + $power}]
      incr srams
    } else {
      if {$mode eq "copied" && ![ir_powered $master]} {
        if {$power > 0} {
          ir_fail "$label: $name ([$master getName]) draws $power W but is not copied in flat"
        }
        continue
      }
      incr cells
      if {$power > 0} {
        incr drawing
      }
    }
    if {$mode ne "sum" && $power > 0} {
      set_pdnsim_inst_power -inst $prefix$name -power [expr {$scale * $power}]
    }
    set total [expr {$total + $power}]
  }
  if {[llength $missing] > 0} {
    ir_fail "$label: no row in the power table for [llength $missing] of the instances, such as [lrange $missing 0 4]"
  }
  puts [format "%s: %d cells (%d drawing power) draw %.3f mW and %d SRAMs %.3f mW at 1.0 x" $label $cells $drawing \
    [expr {1e3 * ($total - $sram_total)}] $srams [expr {1e3 * $sram_total}]]
  return $total
}

# bottom and top layer of a supply via
proc ir_via_layers {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# Remove the SRAM grids' M5 straps that a core strap would not have laid, with the V4 and V5 vias
# on them. Over each SRAM, for each of the core's strap places on its net, the nearest strap is
# kept, because the SRAM grid cut the core straps there. Returns the number of straps removed.
proc ir_strip_sram_straps {block label} {
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "sf_slice"} {
      set box [$inst getBBox]
      lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set removed_straps 0
  set removed_vias {V4 0 V5 0}
  set kept_straps 0
  set stranded 0
  set worst_shift 0
  foreach net_name {VDD VSS} {
    # Sort the net's M5 straps and its V4 and V5 vias
    set over {}
    set centres {}
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set layers [ir_via_layers $shape]
          if {$layers eq {M4 M5}} {
            lappend vias [list $shape V4 {*}[$shape getViaXY]]
          } elseif {$layers eq {M5 M6}} {
            lappend vias [list $shape V5 {*}[$shape getViaXY]]
          }
          continue
        }
        if {[[$shape getTechLayer] getName] ne "M5"} continue
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set inside -1
        for {set index 0} {$index < [llength $srams]} {incr index} {
          lassign [lindex $srams $index] x1 y1 x2 y2
          if {[$shape xMin] >= $x1 && [$shape xMax] <= $x2 && [$shape yMin] >= $y1 && [$shape yMax] <= $y2} {
            set inside $index
            break
          }
        }
        if {$inside >= 0} {
          dict lappend over $inside [list $shape {*}$rect]
        } else {
          lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
      }
    }

    # Find the core straps' pitch and place from the straps clear of the SRAMs
    set centres [lsort -integer -unique $centres]
    set gaps {}
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      dict incr gaps [expr {$right - $left}]
    }
    if {[dict size $gaps] == 0} {
      ir_fail "$label: no core M5 straps of $net_name outside the SRAMs"
    }
    set pitch [lindex [lsort -integer -stride 2 -index 1 -decreasing $gaps] 0]
    set phases {}
    foreach centre $centres {
      dict incr phases [expr {$centre % $pitch}]
    }
    set phase [lindex [lsort -integer -stride 2 -index 1 -decreasing $phases] 0]

    # Keep the strap nearest each core place over an SRAM and remove the rest
    set gone {}
    dict for {index straps} $over {
      lassign [lindex $srams $index] x1 y1 x2 y2
      set keep {}
      for {set place [expr {$x1 - ($x1 - $phase) % $pitch}]} {$place <= $x2} {incr place $pitch} {
        if {$place < $x1} continue
        set nearest {}
        set distance {}
        foreach strap $straps {
          set offset [expr {abs(([lindex $strap 1] + [lindex $strap 3]) / 2 - $place)}]
          if {$distance eq "" || $offset < $distance} {
            set nearest [lindex $strap 0]
            set distance $offset
          }
        }
        lappend keep $nearest
        set worst_shift [expr {max($worst_shift, $distance)}]
      }
      foreach strap $straps {
        if {[lindex $strap 0] in $keep} {
          incr kept_straps
        } else {
          lappend gone [lrange $strap 1 4]
          odb::dbSBox_destroy [lindex $strap 0]
          incr removed_straps
        }
      }
    }

    # Remove the vias on the removed straps
    foreach entry $vias {
      lassign $entry shape kind x y
      set on_removed 0
      foreach rect $gone {
        lassign $rect x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set on_removed 1
          break
        }
      }
      if {$on_removed} {
        odb::dbSBox_destroy $shape
        dict incr removed_vias $kind
      }
    }
  }

  # Count V4 and V5 vias over an SRAM that now touch no M5 strap
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"} {
          lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        if {[ir_via_layers $shape] ni {{M4 M5} {M5 M6}}} continue
        lassign [$shape getViaXY] x y
        set over_sram 0
        foreach sram $srams {
          lassign $sram x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set over_sram 1
            break
          }
        }
        if {!$over_sram} continue
        set landed 0
        foreach rect $straps {
          lassign $rect x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set landed 1
            break
          }
        }
        if {!$landed} {
          incr stranded
        }
      }
    }
  }

  puts [format "%s: before grid over %d SRAMs, %d M5 straps removed and %d kept (at most %.3f um from the core's places), %d V4 and %d V5 vias removed, %d V4 or V5 vias left without a strap" \
    $label [llength $srams] $removed_straps $kept_straps [ord::dbu_to_microns $worst_shift] \
    [dict get $removed_vias V4] [dict get $removed_vias V5] $stranded]
  if {$removed_straps == 0} {
    ir_fail "$label: the before grid removed no SRAM strap"
  }
  return $removed_straps
}

# Read the worst drop at an instance pin from the solver's voltage file, and the worst at an SRAM's
# pins. Returns a dict of the pins read and, for "all" and "sram", the drop in V, the instance,
# its cell and its place in um.
proc ir_worst_place {block voltages net supply} {
  if {![file readable $voltages]} {
    ir_fail "the solver wrote no voltages for $net"
  }
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "sf_slice"} {
      dict set srams [$inst getName] [$master getName]
    }
  }
  set worst {all {0.0 "" "" 0 0} sram {0.0 none none 0 0}}
  set pins 0
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    incr pins
    if {$drop > [lindex [dict get $worst all] 0]} {
      dict set worst all [list $drop $name "" $x $y]
    }
    if {[dict exists $srams $name] && $drop > [lindex [dict get $worst sram] 0]} {
      dict set worst sram [list $drop [ir_key $name] [dict get $srams $name] $x $y]
    }
  }
  close $file
  if {$pins == 0} {
    ir_fail "no instance pins in the voltages of $net"
  }

  # Name the worst pin's cell
  lassign [dict get $worst all] drop name cell x y
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set cell [[$inst getMaster] getName]
  }
  dict set worst all [list $drop [ir_key $name] $cell $x $y]
  dict set worst pins $pins
  return $worst
}

# Write one row of the IR table: level, grid, net, scale, drop in mV and percent, and its place
proc ir_table_row {file level grid net scale supply place} {
  lassign $place drop instance cell x y
  puts $file [format "%-6s %-7s %-4s %5.2f %8.2f %6.2f%%  %8.2f %8.2f  %s (%s)" \
    $level $grid $net $scale [expr {1e3 * $drop}] [expr {100 * $drop / $supply}] $x $y $instance $cell]
}
