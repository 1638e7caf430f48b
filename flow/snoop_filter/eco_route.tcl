# snoop_filter hold delay cells on the routed database

source flow/snoop_filter/views.tcl
source flow/common/eco_vt.tcl
source flow/common/eco_hold.tcl
set_thread_count $::env(THREADS)

# The FF Liberty of the platform is a later release than the SS one, with arcs that SS lacks
# on a few XOR and half-adder cells (STA-1111). Both corners are read as the platform ships them.
suppress_message STA 1111
top_read_libs {slow fast}
read_db $::env(TOP_DIR)/6_route.odb
asap7_parasitics
top_routing_layers
foreach {layer adjustment} {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Apply the threshold swaps that the routed timing called for
eco_vt_apply [eco_vt_read $::env(TOP_DIR)/eco_swaps.txt]

# Repair slew and capacitance on the routed extraction, with the test enables free, before the whole
# top is routed again. The full route of the first ECO took a scan enable net of 76 loads in tracker
# bank 0 from 266 ps to 349 ps at its far loads, so the routed extraction gets a margin of a quarter.
set ::clock_tree_built 1
read_sdc constraints/snoop_filter_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_DIR)/eco.spef
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set test_ports [get_ports {test_mode test_scan_en test_mbist_en}]
unset_case_analysis $test_ports
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 20
set_case_analysis 0 $test_ports
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend repaired $inst
  }
}
puts "hold ECO: [llength $repaired] buffers from the repair of slew and capacitance"

# Choose the endpoints for delay cells from every mode's list. A cell goes only where the setup
# slack leaves room for its delay at SS and the setup margin, since a register that launches a path
# with no setup room cannot be swapped to a slower threshold either.
set margin $::env(TOP_ECO_SETUP_MARGIN)
set delay_cell $::env(TOP_ECO_DELAY_CELL)
set delay_estimate $::env(TOP_ECO_DELAY_PS)
set endpoints [eco_hold_read [glob $::env(TOP_DIR)/eco/hold_search_*.txt]]
set pins {}
set refused 0
dict for {name figures} [lsort -stride 2 -dictionary $endpoints] {
  if {[dict get $figures setup] < $delay_estimate + $margin} {
    puts [format "hold ECO: %s left alone, hold %.1f ps, setup %.1f ps" $name [dict get $figures hold] [dict get $figures setup]]
    incr refused
    continue
  }
  lappend pins $name
}
puts "hold ECO: [llength $pins] endpoints get a $delay_cell, $refused have no setup room"

# Insert and legalize the delay cells with every other cell locked
lassign [eco_hold_insert $pins $delay_cell] added nets
eco_hold_place [concat $repaired $added]
check_placement -verbose

# Drop the wires of the nets whose pins changed and route them again globally
foreach name $nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold ECO: wires of [llength $nets] changed nets destroyed"
global_route -end_incremental -congestion_report_file $::env(TOP_DIR)/reports/congestion_eco.rpt

# Drop every other signal and clock wire as well and route the whole top again on its global routes.
# Routed incrementally around the wires left in place, the changed nets of the rebuilt top ended on
# the same 5 shorts three times over, twice after the wires of every net within a micron of each
# short had been dropped too, and a net it had not touched lost its pin access (DRT-1231). The full
# detailed route converges on the same global routes.
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr dropped
}
puts "hold ECO: wires of $dropped nets destroyed for the full detailed route"
set report $::env(TOP_DIR)/reports/eco_route_drc.rpt
detailed_route -output_drc $report -output_maze $::env(TOP_DIR)/reports/eco_route_maze.log -verbose 1
set markers [eco_count_markers $report]

# Stop on router markers, antennas or open nets
puts "hold ECO: $markers router markers"
if {$markers > 0} {
  utl::error FLW 43 "hold ECO: $markers router markers, see reports/eco_route_drc.rpt"
}
set violations [check_antennas -report_file $::env(TOP_DIR)/reports/eco_antennas.rpt]
if {$violations > 0} {
  utl::error FLW 44 "hold ECO: $violations antenna violations"
}
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  utl::error FLW 45 "hold ECO: $open nets have no routed wire"
}
top_report_threshold_mix
report_design_area

# Write the database before extraction, which drops the router's patches
write_db $::env(TOP_DIR)/eco/6_eco.odb

# Extract the routed wires for the check of every mode
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $::env(TOP_DIR)/eco/6_eco.spef
