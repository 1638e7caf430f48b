# sf_slice floorplan and scan check

set database [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "build/sf_slice/4_place.odb"}]
source flow/sf_slice/settings.tcl
read_db $database
puts "checking $database"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {ok what} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
  if {!$ok} {
    incr failures
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# targets of the specification's floorplan
set target_ratio 1.5
set target_utilization 0.53
set target_chains 4
set target_top_layer M6
set target_reserved [expr {1.0 / 3}]

puts "== outline and utilization"
set width [um [$die dx]]
set height [um [$die dy]]
verdict [expr {abs($width / $height - $target_ratio) < 0.01}] [format "outline %.2f x %.2f um is %.3f:1" $width $height [expr {$width / $height}]]
verdict [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] "outline equals the flow's settings"
verdict [expr {$start_utilization == $target_utilization}] "the flow's settings start at [expr {100 * $start_utilization}]%"

set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
  verdict 0 "the floorplan recorded its starting utilization"
} else {
  set start [$property getValue]
  verdict [expr {abs($start - $target_utilization) <= 0.01}] [format "starting utilization %.1f%% is within a point of %.0f%%" \
    [expr {100 * $start}] [expr {100 * $target_utilization}]]
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set now [expr {$area / $core_area}]
verdict [expr {$now >= $target_utilization - 0.03 && $now <= $target_utilization + 0.15}] \
  [format "utilization now %.1f%% of cells, taps and SRAMs over the core" [expr {100 * $now}]]

puts "== way SRAMs: keep-outs and orientation"
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
verdict [expr {[llength $srams] == 8}] "[llength $srams] way SRAMs"
set halo [expr {round($sram_halo * $dbu)}]
verdict [expr {$halo > 0}] "SRAM halo of $sram_halo um"

# no standard cell and no row inside an SRAM or its halo
set rows [$block getRows]
foreach sram $srams {
  set box [$sram getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
  foreach row $rows {
    set area [$row getBBox]
    if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "[$sram getName] keeps its halo clear ($intruders cells or rows inside)"
}

# The pin edge of a fakeram is west in R0 and MX, east in MY and R180. Along each row the
# SRAMs must alternate east and west pin edges, so that each pair faces a shared channel,
# and the channel must be wide enough to hold its two ways' registers.
set sram_pin_edge {R0 west MX west MY east R180 east}
foreach row_name {north south} upright {{R0 MY} {MX R180}} {
  set row {}
  foreach sram $srams {
    set box [$sram getBBox]
    set north [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]}]
    if {$north == ($row_name eq "north")} {
      lappend row [list [$box xMin] $sram]
    }
  }
  set row [lsort -integer -index 0 $row]
  verdict [expr {[llength $row] == 4}] "$row_name row holds [llength $row] SRAMs"
  set edges {}
  foreach entry $row {
    set sram [lindex $entry 1]
    set orientation [$sram getOrient]
    lappend edges [dict get $sram_pin_edge $orientation]
    verdict [expr {$orientation in $upright}] "[$sram getName] is $orientation on the $row_name row"
  }
  verdict [expr {$edges eq {east west east west}}] "$row_name row pin edges are $edges, pairs facing their channels"
  foreach {first second} $row {
    if {$second eq ""} break
    set channel [um [expr {[[[lindex $second 1] getBBox] xMin] - [[[lindex $first 1] getBBox] xMax]}]]
    verdict [expr {abs($channel - $sram_channel) < 0.06}] [format "$row_name channel of %.2f um between [[lindex $first 1] getName] and [[lindex $second 1] getName]" $channel]
  }
  set outer [expr {$row_name eq "north" ? [$core yMax] - [[[lindex $row 0 1] getBBox] yMax] : [[[lindex $row 0 1] getBBox] yMin] - [$core yMin]}]
  verdict [expr {$outer >= 0 && [um $outer] < 0.3}] "$row_name row stands on the core's $row_name edge"
}

puts "== pins"
set signal_layer [[$tech findLayer $pin_layer] getRoutingLevel]
set wrong_side {}
set wrong_layer {}
set count 0
foreach term [$block getBTerms] {
  set supply [expr {[[$term getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply} {
        if {$level > [layer_level $target_top_layer]} {
          lappend wrong_layer [$term getName]
        }
        continue
      }
      incr count
      if {[$box xMax] != [$die xMax] || [$box xMin] <= [$die xMin] || [$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
        lappend wrong_side [$term getName]
      }
      if {$level != $signal_layer} {
        lappend wrong_layer [$term getName]
      }
    }
  }
}
verdict [expr {$pin_edge eq "east" && [llength $wrong_side] == 0}] "all $count signal pins on the east edge [lrange $wrong_side 0 9]"
verdict [expr {[llength $wrong_layer] == 0}] "signal pins on $pin_layer, supply pins at or below $target_top_layer [lrange $wrong_layer 0 9]"

puts "== scan"
set plain 0
set flops {}
set stitched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {![string match SDFH* [$master getName]]} {
    incr plain
    continue
  }
  dict set flops $inst 0
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL"} {
    incr plain
  }
}
verdict [expr {$plain == 0}] "every flip-flop is a scan flip-flop with its enable connected ($plain are not)"
verdict [expr {$scan_chains == $target_chains}] "the flow stitches $scan_chains chains"

# Follow each chain from its input port through scan inputs and outputs to its output port,
# looking through the buffers and inverters that repair may have put on a chain net.
proc chain_successor {net chain} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getBTerms] {
      if {[$term getName] eq "scan_out\[$chain\]"} {
        return [list port $term]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

if {$stitched > 0} {
  set covered 0
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end "nowhere"
    while {$length <= [dict size $flops]} {
      lassign [chain_successor $net $chain] kind object
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {$kind ne "flop" || ![dict exists $flops $object]} break
      incr length
      dict incr flops $object
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} break
    }
    verdict [expr {$end ne "nowhere" && $length > 0}] "chain $chain runs from scan_in\[$chain\] through $length flip-flops to $end"
    incr covered $length
  }
  set twice 0
  dict for {inst visits} $flops {
    if {$visits != 1} {
      incr twice
    }
  }
  verdict [expr {$twice == 0}] "each of [dict size $flops] scan flip-flops is in exactly one chain ($covered stitched)"
} else {
  puts "scan chains not stitched yet in this database; swap checked only"
}

puts "== routing layers"
verdict [expr {$top_routing_layer eq $target_top_layer && [lindex [split $signal_layers -] end] eq $target_top_layer && [lindex [split $clock_layers -] end] eq $target_top_layer}] \
  "the flow routes signals $signal_layers and clocks $clock_layers"
set top_level [layer_level $target_top_layer]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] "no supply wire above $target_top_layer ($high found)"

# Hold the reserved M6 stripes to a third of the height, across the slice, clear of the straps
set m6 [$tech findLayer M6]
set reserved 0
set crossing 0
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m6} {
        lappend straps $wire
      }
    }
  }
}
set stripes 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} continue
  incr stripes
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    incr crossing
  }
  set reserved [expr {$reserved + [$box getDY]}]
  foreach strap $straps {
    if {[$strap yMax] > [$box yMin] && [$strap yMin] < [$box yMax]} {
      incr crossing
    }
  }
}
set share [expr {$reserved / double([$die dy])}]
verdict [expr {$share >= $target_reserved - 0.005 && $crossing == 0 && [llength $straps] > 0}] \
  [format "M6 reserved in %d stripes across the slice, %.1f%% of its height, none over a strap" $stripes [expr {100 * $share}]]

if {$failures > 0} {
  puts "FAIL: $failures floorplan checks failed"
  exit 1
}
puts "PASS: floorplan and scan checks"
