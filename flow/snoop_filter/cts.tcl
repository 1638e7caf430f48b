# snoop_filter clock tree

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)

# The FF Liberty of the platform is a later release than the SS one, with arcs that SS lacks
# on a few XOR and half-adder cells (STA-1111). Both corners are read as the platform ships them.
suppress_message STA 1111
top_read_libs {slow fast}
read_db $::env(TOP_DIR)/4_place.odb
asap7_parasitics
read_sdc constraints/snoop_filter_func.sdc
top_routing_layers

set block [ord::get_db_block]

# Take the slices' and SRAMs' clock pins off the clock net. The tree builder would put them on a macro
# tree of their own, balanced against the registers only coarsely, so they are hung on the tree by hand.
set clock_pins {sf_slice {clk} fakeregfile_64x64 {rclk wclk} fakeram7_64x28 {clk}}
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $clock_pins $master]} continue
  foreach pin [dict get $clock_pins $master] {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins disconnected: [llength $macro_clocks]"

# Build the register tree with strong LVT buffers. The tree builder counts the clock gates as macro
# sinks and, left to itself, grouped them four at a time over up to 326 um, one buffer driving gates
# on opposite arms. Groups of up to eight within 50 um put each group's buffer among its gates: on a
# trial placement the registers' late mean came 28 ps earlier, the gates needed 62 delay buffers in
# place of 102, and hold repair 7,527 buffers in place of 8,473, with setup unchanged.
set root_buffer BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -root_buf $root_buffer -buf_list $tree_buffers \
  -macro_clustering_max_diameter 50 -macro_clustering_size 8
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder balances the branches behind the clock gates against the free registers only
# coarsely. On the first tree of this floorplan the gated registers were clocked about 115 ps ahead of
# the free ones, which cost setup into them, hold out of them, and a gate's enable check as much again.
# Delay each gate's clock pin by buffers beside the gate until its registers' mean arrival lies within
# a step of the free registers' mean, at the slow corner.
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# the registers that a clock gate drives, through the tree's buffers
proc gated_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[is_register $inst]} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

proc mean_register_arrival {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $names]}]
}

set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set registers [gated_registers $inst]
  if {[llength $registers] == 0} continue
  dict set gates [$inst getName] $registers
  foreach name $registers {
    dict set gated $name 1
  }
}
set free {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![dict exists $gated [$inst getName]]} {
    lappend free [$inst getName]
  }
}
set free_mean [mean_register_arrival $free]
set gate_delay_cell BUFx2_ASAP7_75t_R
set gate_delay_step 12.0
set gate_delay_count 0
for {set round 0} {$round < 12} {incr round} {
  set late {}
  dict for {name registers} $gates {
    set shortfall [expr {$free_mean - [mean_register_arrival $registers]}]
    if {$round == 0} {
      puts [format "clock gate %s: %d registers, %.1f ps ahead of the free registers" $name [llength $registers] $shortfall]
    }
    if {$shortfall > $gate_delay_step} {
      lappend late $name
    }
  }
  if {[llength $late] == 0} break
  foreach name $late {
    set gate [$block findInst $name]
    lassign [$gate getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    insert_buffer -buffer_cell $gate_delay_cell -load_pins [get_pins $name/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${label}_gate_delay_$round -net_name ${label}_gate_delay_net_$round
    incr gate_delay_count
  }
  estimate_parasitics -placement
}
set worst_shortfall 0.0
dict for {name registers} $gates {
  set worst_shortfall [expr {max($worst_shortfall, abs($free_mean - [mean_register_arrival $registers]))}]
}
puts [format "clock gates: %d gates, %d delay buffers; free registers %.1f ps mean; worst gate %.1f ps from it" \
  [dict size $gates] $gate_delay_count $free_mean $worst_shortfall]

# Follow the tree from the clock multiplexer through its buffers, without entering a clock gate, and
# note the late arrival at the slow corner on each net's driver
proc tree_taps {root} {
  set taps {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
      # A clock gate's delay buffers belong to its branch alone.
      if {[string match *_gate_delay_* [$inst getName]]} continue
      # Dummy loads of the tree are buffers with their outputs open.
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend pending $output
      set driver [get_pins [get_full_name [get_cells [$inst getName]]]/Y]
      lappend taps [list $output [get_property $driver arrival_max_rise] $inst]
    }
  }
  return $taps
}
set root [[[$block findInst u_clock_mux/u_select] findITerm Y] getNet]
set root_pin [get_pins u_clock_mux/u_select/Y]
set taps [concat [list [list $root [get_property $root_pin arrival_max_rise] [$block findInst u_clock_mux/u_select]]] [tree_taps $root]]
# Level the slices with the registers' late arrival, which the tree nets' arrivals are too. The mean
# that the port budgets use lies midway between early and late, 43 ps earlier on the first tree with
# delayed gates, and left the slices' inputs that much short of setup.
set mean [mean_register_arrival [concat $free [dict keys $gated]]]
set budget_mean [mean_clock_arrival clk slow]
puts [format "register tree: %.1f ps late mean at the registers (slow), %.1f ps midway, %d tree nets" $mean $budget_mean \
  [llength $taps]]

# the tree net nearest a pin among those that arrive within a window (ps, slow)
proc nearest_tap {iterm low high} {
  global taps
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach tap $taps {
    lassign $tap net arrival driver
    if {$arrival < $low || $arrival > $high} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# Hang each slice on the tree net whose arrival, with the slice's own insertion delay, puts the slice's
# registers level with the top's. The slice's pins are registered inside it, so the registers on both
# sides of every slice pin then see the same clock. A buffer beside the clock pin and one beside the tap
# carry the clock across the arm. Their delay grows with the distance: the first tree of this floorplan
# measured 72 ps over 95 um and 96 ps over 145 um at the slow corner, which the crossing estimate follows.
set slice_insertion [dict get [top_slice_clock slow] insertion_mean_ps]
proc slice_crossing {distance} {
  return [expr {26.0 + 0.48 * $distance}]
}
set dbu [$block getDbUnitsPerMicron]
set slice_buffers {}
foreach entry $macro_clocks {
  set iterm [lindex $entry 0]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sf_slice"} continue
  lassign [$iterm getAvgXY] found pin_x pin_y
  set tap ""
  set best_error 1e18
  foreach candidate $taps {
    lassign $candidate net arrival driver
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set error [expr {abs($arrival + [slice_crossing $distance] + $slice_insertion - $mean)}]
    if {$error < $best_error} {
      set tap $candidate
      set best_error $error
    }
  }
  lassign $tap net arrival driver
  $iterm connect $net
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [$driver getLocation] tap_x tap_y
  set side [expr {[$inst getOrient] in {R0 MX} ? 1.0 : -1.0}]
  lappend slice_buffers [list [$inst getName] [expr {$pin_x / double($dbu) + 3.0 * $side}] [expr {$pin_y / double($dbu)}] \
    [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]
  puts [format "%s clock from %s (%.1f ps), %.1f um away" [$inst getName] [$net getName] $arrival \
    [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / double($dbu)}]]
}

# Hang each SRAM on a buffer of its own beside its clock pin, fed from the nearest tree net that leaves
# it a little ahead of the registers. An SRAM clocked early needs fewer hold buffers on its inputs.
set sram_lead 20.0
set sram_buffers {}
foreach entry $macro_clocks {
  set iterm [lindex $entry 0]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sf_slice"} continue
  set tap [nearest_tap $iterm [expr {$budget_mean - $sram_lead - 50}] [expr {$budget_mean - $sram_lead - 10}]]
  if {$tap eq ""} {
    utl::error FLW 20 "no tree net arrives in time for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  lassign $tap net arrival driver
  $iterm connect $net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set side [expr {[$inst getOrient] in {R0 MX} ? -1.0 : 1.0}]
  lappend sram_buffers [list [$inst getName] [[$iterm getMTerm] getName] [expr {$pin_x / double($dbu) + 2.0 * $side}] [expr {$pin_y / double($dbu)}]]
  puts [format "%s/%s clock from %s (%.1f ps)" [$inst getName] [[$iterm getMTerm] getName] [$net getName] $arrival]
}

# Put the buffers in, those beside the pins first
estimate_parasitics -placement
foreach entry $slice_buffers {
  lassign $entry name pin_x pin_y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name/clk] -location [list $pin_x $pin_y] \
    -buffer_name ${name}_clock_pin -net_name ${name}_clock
}
foreach entry $sram_buffers {
  lassign $entry name pin x y
  set label [regsub -all {[^A-Za-z0-9]+} $name _]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/$pin] -location [list $x $y] \
    -buffer_name ${label}_${pin}_buffer -net_name ${label}_$pin
}
estimate_parasitics -placement
foreach entry $slice_buffers {
  lassign $entry name pin_x pin_y tap_x tap_y
  set driver [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
  set input [get_pins [get_full_name [get_cells [[$driver getInst] getName]]]/A]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $input -location [list $tap_x $tap_y] \
    -buffer_name ${name}_clock_tap -net_name ${name}_clock_trunk
}

# Delay the register tree behind the slices' taps until the slices' registers are level with the
# top's at the slow corner. On this floorplan the earliest tap, the multiplexer's output, left the
# slices' registers 63 ps behind the top's mean, since the top's registers sit in one compact arm. The
# port budgets count from that mean, so they move with it. Each step is a BUFx2 beside the multiplexer,
# 20 to 30 ps at the slow corner.
proc slice_lag {} {
  global block macro_clocks
  set insertion [dict get [top_slice_clock slow] insertion_mean_ps]
  set top_mean [mean_clock_arrival clk slow]
  set lag -1e9
  foreach entry $macro_clocks {
    set inst [[lindex $entry 0] getInst]
    if {[[$inst getMaster] getName] ne "sf_slice"} continue
    set pin [get_pins [$inst getName]/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set lag [expr {max($lag, [sta::time_sta_ui [dict get $times clk slow]] + $insertion - $top_mean)}]
  }
  return $lag
}
set root_loads {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || [string match *_clock_tap* [$inst getName]]} continue
  lappend root_loads [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]
}
set ::clock_tree_built 1
read_sdc constraints/snoop_filter_func.sdc
estimate_parasitics -placement
lassign [[$block findInst u_clock_mux/u_select] getLocation] root_x root_y
set root_x [ord::dbu_to_microns $root_x]
set root_y [ord::dbu_to_microns $root_y]
set tree_delay_count 0
for {set round 0} {$round < 12} {incr round} {
  set lag [slice_lag]
  if {$round == 0} {
    puts [format "register tree: the slices' registers %.1f ps behind the top's (slow)" $lag]
  }
  if {$lag < 10.0} break
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $root_loads] -location [list $root_x $root_y] \
    -buffer_name register_tree_delay_$round -net_name register_tree_delay_net_$round
  # Feed the next step from the new buffer's input, found by its output's loads, since insert_buffer
  # numbers the names that it is given.
  set net [get_nets -of_objects [get_pins [lindex $root_loads 0]]]
  set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
  set root_loads [list $driver/A]
  incr tree_delay_count
  estimate_parasitics -placement
}
puts [format "register tree: %d delay buffers; the slices' registers %.1f ps from the top's (slow)" $tree_delay_count [slice_lag]]

# Legalize the tree buffers. The tree's repair of the clk wire puts a buffer in the bare channel,
# 57 um from the arm beside the west repeater rows, so the legalizer may move a cell as far as in
# placement.
detailed_placement -max_displacement {170 60}
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc constraints/snoop_filter_func.sdc
estimate_parasitics -placement

# Compare the slices' registers, by their insertion delay, with the top's at both corners
foreach corner {slow fast} {
  set top_mean [mean_clock_arrival clk $corner]
  set insertion [dict get [top_slice_clock $corner] insertion_mean_ps]
  puts [format "insertion %s: top registers %.1f ps mean" $corner $top_mean]
  foreach entry $macro_clocks {
    set inst [[lindex $entry 0] getInst]
    set pin [get_pins [$inst getName]/[[[lindex $entry 0] getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set arrival [sta::time_sta_ui [dict get $times clk $corner]]
    if {[[$inst getMaster] getName] eq "sf_slice"} {
      puts [format "  %s: pin %.1f ps, registers %.1f ps, %+.1f ps from the top's" [$inst getName] $arrival \
        [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $top_mean}]]
    } else {
      puts [format "  %s: %.1f ps, %+.1f ps from the registers" [get_full_name $pin] $arrival [expr {$arrival - $top_mean}]]
    }
  }
}
set arrivals [lsort -real [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  get_property $pin arrival_max_rise
}]]
set count [llength $arrivals]
puts [format "register clock arrivals (slow, late): %d flip-flops, least %.1f, 10%% %.1f, median %.1f, 90%% %.1f, most %.1f ps" \
  $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 10}]] [lindex $arrivals [expr {$count / 2}]] \
  [lindex $arrivals [expr {9 * $count / 10}]] [lindex $arrivals end]]
report_clock_latency -clocks clk > $::env(TOP_DIR)/reports/clock_latency.rpt
top_report_slack cts func {slow fast}

# Repair hold at both corners, with a small margin for routing. Setup is left to the placement's
# repair: after the tree each pass over the worst paths took minutes for a few ps.
repair_timing -hold -hold_margin 5 -max_buffer_percent 25
place_channel_buffers
# Let the legalizer move a hold buffer as far as the tree's: with the default search, 12 of them
# found no site on the rebuild for the port faults (DPL-0036).
detailed_placement -max_displacement {170 60}
check_placement -verbose
estimate_parasitics -placement

top_report_slack repaired func {slow fast}
top_report_threshold_mix
report_design_area
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1

write_db $::env(TOP_DIR)/5_1_cts.odb
