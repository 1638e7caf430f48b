# sf_slice clock tree

set build $::env(SLICE_DIR)
source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl
source flow/sf_slice/slack.tcl
set_thread_count $::env(THREADS)

# The FF Liberty of the platform is a later release than the SS one, with arcs that SS lacks
# on a few XOR and half-adder cells (STA-1111). Both corners are read as the platform ships them.
suppress_message STA 1111
asap7_read_libs {slow fast} $sram_master
read_db $build/4_place.odb
asap7_parasitics
read_sdc constraints/sf_slice_func.sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_placement_padding -global -left $cell_padding -right $cell_padding

# Take the SRAM clock pins off the clock net. The tree builder would put the SRAMs on a macro
# tree of their own, clocked apart from their registers, which costs hold buffers on every input.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins disconnected: [llength $sram_clocks]"

# Build the tree with strong LVT buffers, clock wires estimated on M5
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# Follow the tree from the clock port through its buffers, without entering a clock gate, and
# note the late arrival at the slow corner on each net's driver
estimate_parasitics -placement
set taps {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
    # Dummy loads of the tree are buffers with their outputs open.
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend pending $output
    set driver [get_pins [get_full_name [get_cells [$inst getName]]]/Y]
    lappend taps [list $output [get_property $driver arrival_max_rise] [$iterm getInst]]
  }
}

# Hang each SRAM on a buffer of its own beside its clock pin, fed from the nearest tree net whose
# arrival leaves the SRAM a little ahead of the registers' mean. An SRAM clocked early needs fewer
# hold buffers on its 74 inputs, and its address and write data have slack to spare.
set mean [mean_clock_arrival clk slow]
set window [list [expr {$mean - $sram_clock_lead - 50}] [expr {$mean - $sram_clock_lead - 10}]]
set dbu [$block getDbUnitsPerMicron]
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found sram_x sram_y
  set best ""
  set best_distance 1e18
  foreach tap $taps {
    lassign $tap net arrival driver
    if {$arrival < [lindex $window 0] || $arrival > [lindex $window 1]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 10 "no tree net arrives between [lindex $window 0] and [lindex $window 1] ps"
  }
  $iterm connect $best
  puts [format "%s clock from %s, %.1f um away" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
estimate_parasitics -placement
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found sram_x sram_y
  set sram [$iterm getInst]
  set side [expr {[$sram getOrient] in {R0 MX} ? -1.0 : 1.0}]
  set location [list [expr {$sram_x / double($dbu) + 2.0 * $side}] [expr {$sram_y / double($dbu)}]]
  set name [regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [get_full_name [get_cells [$sram getName]]]/clk] \
    -location $location -buffer_name ${name}clock_buffer -net_name ${name}clock
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc constraints/sf_slice_func.sdc
estimate_parasitics -placement

# Record the insertion delay, which the top balances its own tree to
report_clock_latency -clocks clk
foreach corner {slow fast} {
  set insertion [mean_clock_arrival clk $corner]
  puts [format "insertion delay %s: %.1f ps mean at the registers" $corner $insertion]
  odb::dbDoubleProperty_create $block clock_insertion_$corner $insertion
}
foreach iterm $sram_clocks {
  set pin [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/clk]
  puts [format "%s clock arrival %.1f ps (slow, late)" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_corner_slack cts func {slow fast}

# Repair setup first, then hold at both corners with a margin for routing and the top's flat timing
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 15 -max_buffer_percent 25
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corner_slack repaired func {slow fast}
report_threshold_mix
report_design_area
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1

write_db $build/5_1_cts.odb
