# snoop_filter pins

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)

top_read_libs slow
read_db $::env(TOP_DIR)/3_1_pdn.odb
asap7_parasitics

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set pin_length [ord::microns_to_dbu 0.192]

# Find the spine arms between the slices.
set arm_west [$die xMin]
set arm_east [$die xMax]
set arm_south [$die yMin]
set arm_north [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "sf_slice"} continue
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$centre_x < [$die xMax] / 2} {
    set arm_west [expr {max($arm_west, [$box xMax])}]
  } else {
    set arm_east [expr {min($arm_east, [$box xMin])}]
  }
  if {$centre_y < [$die yMax] / 2} {
    set arm_south [expr {max($arm_south, [$box yMax])}]
  } else {
    set arm_north [expr {min($arm_north, [$box yMin])}]
  }
}
puts "pins: vertical arm [ord::dbu_to_microns $arm_west] to [ord::dbu_to_microns $arm_east] um, horizontal arm [ord::dbu_to_microns $arm_south] to [ord::dbu_to_microns $arm_north] um"

# Every step-th track of a layer across an edge, less the tracks that a supply strap reaching that edge covers.
proc edge_slots {layer_name edge low high {step 2}} {
  global block tech die pin_length
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {$edge == "north" || $edge == "south"}]
  set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

  set blocked {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] != $layer} continue
        switch $edge {
          north { set reaches [expr {[$box yMax] > [$die yMax] - 2 * $pin_length}] }
          south { set reaches [expr {[$box yMin] < [$die yMin] + 2 * $pin_length}] }
          east { set reaches [expr {[$box xMax] > [$die xMax] - 2 * $pin_length}] }
          west { set reaches [expr {[$box xMin] < [$die xMin] + 2 * $pin_length}] }
        }
        if {!$reaches} continue
        if {$vertical} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }

  set slots {}
  set index 0
  foreach position $positions {
    if {$position < $low || $position > $high} continue
    incr index
    if {$index % $step} continue
    set free 1
    foreach span $blocked {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots [list $position $layer_name]
    }
  }
  return $slots
}

# Place a list of pins on slots in order along an edge.
proc place_on_edge {names slots edge} {
  global die pin_length
  foreach name $names slot [lrange $slots 0 [expr {[llength $names] - 1}]] {
    lassign $slot position layer_name
    set width [[[ord::get_db_tech] findLayer $layer_name] getWidth]
    switch $edge {
      north { set location [list $position [expr {[$die yMax] - $pin_length / 2}]]; set size [list $width $pin_length] }
      south { set location [list $position [expr {[$die yMin] + $pin_length / 2}]]; set size [list $width $pin_length] }
      east { set location [list [expr {[$die xMax] - $pin_length / 2}] $position]; set size [list $pin_length $width] }
      west { set location [list [expr {[$die xMin] + $pin_length / 2}] $position]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $name -layer $layer_name -force_to_die_boundary \
      -location [lmap value $location {ord::dbu_to_microns $value}] -pin_size [lmap value $size {ord::dbu_to_microns $value}]
  }
}

# Each core's channels in port order, bus bits from 0 up.
proc core_pins {core} {
  set names {}
  foreach channel {req snp rsp} {
    lappend names core${core}_${channel}_valid core${core}_${channel}_ready
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend names "core${core}_${channel}_data\[$bit\]"
    }
  }
  return $names
}

# Core pins over the vertical arm on M5 and M7, then on M7 over the slices nearest the arm, west to east.
foreach {edge cores} {north {0 1 2 3} south {4 5 6 7}} {
  set names {}
  foreach core $cores {
    lappend names {*}[core_pins $core]
  }
  set arm_slots [lsort -integer -index 0 [concat [edge_slots M5 $edge $arm_west $arm_east] [edge_slots M7 $edge $arm_west $arm_east]]]
  set needed [llength $names]
  if {[llength $arm_slots] >= $needed} {
    # Spread the pins evenly over the arm's slots.
    set slots {}
    for {set index 0} {$index < $needed} {incr index} {
      lappend slots [lindex $arm_slots [expr {$index * [llength $arm_slots] / $needed}]]
    }
  } else {
    # Fill the arm, then M7 over the slices, nearest the arm first on both sides.
    set west_slots [lsort -integer -decreasing -index 0 [edge_slots M7 $edge [$die xMin] $arm_west]]
    set east_slots [lsort -integer -increasing -index 0 [edge_slots M7 $edge $arm_east [$die xMax]]]
    set slots $arm_slots
    set taken 0
    while {[llength $slots] < $needed} {
      lappend slots [lindex $west_slots $taken] [lindex $east_slots $taken]
      incr taken
    }
    set slots [lsort -integer -index 0 [lrange $slots 0 [expr {$needed - 1}]]]
  }
  puts "pins: $edge edge takes $needed core pins on [llength $arm_slots] slots over the arm, [expr {max(0, $needed - [llength $arm_slots])}] more on M7 over the slices"
  place_on_edge $names $slots $edge
}

# Home port on the east end of the horizontal channel, and clock, reset and test pins on the west end, on
# every M4 and M6 track across it. Their wires run straight along the channel on the pins' own tracks.
foreach {edge patterns} {east {home_in_* home_out_*} west {clk rst_n test_*}} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  set slots [lsort -integer -index 0 [concat [edge_slots M4 $edge $arm_south $arm_north 1] [edge_slots M6 $edge $arm_south $arm_north 1]]]
  if {[llength $slots] < [llength $names]} {
    error "pins: $edge edge has [llength $slots] slots for [llength $names] pins"
  }
  set first [expr {([llength $slots] - [llength $names]) / 2}]
  puts "pins: $edge edge takes [llength $names] pins of [llength $slots] slots"
  place_on_edge $names [lrange $slots $first end] $edge
}

write_db $::env(TOP_DIR)/3_2_pins.odb
