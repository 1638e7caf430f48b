# snoop_filter global routing and repair

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)

# The FF Liberty of the platform is a later release than the SS one, with arcs that SS lacks
# on a few XOR and half-adder cells (STA-1111). Both corners are read as the platform ships them.
suppress_message STA 1111
top_read_libs {slow fast}
read_db $::env(TOP_DIR)/5_cts.odb
asap7_parasitics

set ::clock_tree_built 1
read_sdc constraints/snoop_filter_func.sdc

# Route M2 to M7. Over the slices only their open M6 stripes and M7 are free.
top_routing_layers

# Route the clock nets at default width and spacing. With the tree's double-spacing rules, each
# congestion pass stopped to drop the rule from one clock net at a time (GRT-0273) and ran about a
# minute, so the fifty passes would not end within the session.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "global route: non-default rules taken off $cleared clock nets"

# Derate the upper layers less. Over the slices only the open M6 stripes and M7 carry the top's
# wires, clear of cells and pins, and there the flat 0.25 left the overflow: after two congestion
# passes 4,977, nearly all horizontal M4 and M6 over slices 1 and 3 beside the east arm.
foreach {layer adjustment} {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Stop after three congestion passes and leave what remains to the detailed router, with the overflow
# reported. Fifteen passes, at two to three minutes each, took the overflow from 4,977 to 1,742 but
# detoured nets so far that setup on the routes fell from -110 to -246 ps and hold from 0 to -351 ps.
file mkdir $::env(TOP_DIR)/reports
global_route -congestion_iterations 3 -allow_congestion -congestion_report_file $::env(TOP_DIR)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
top_report_slack global func {slow fast}

# Repair slew and capacitance on the routed estimates, with the test enables free as in placement
set test_ports [get_ports {test_mode test_scan_en test_mbist_en}]
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_ports

# Drive the long port wires from strong buffers. The home pins stand on the east edge, about 165 um
# from the home port's cells at the arm across a channel without rows, and the BUFx2 output buffers
# left slews of up to 463 ps at the pins on a detailed route of this spine, against 320 ps.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set upsized 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} continue
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set box [$port getBBox]
  lassign [$inst getLocation] x y
  set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > 100.0} {
    $inst swapMaster $strong
    incr upsized
  }
}
puts "global route: $upsized output buffers more than 100 um from their pins set to BUFx12f"

# Repair setup at SS on the routed estimates, with a margin for the detailed route: the routed top of
# the redrawn spine missed by 77.2 ps on extracted wires before its threshold swaps, on paths that the
# global route's estimates passed.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
top_report_slack setup_repaired func {slow fast}

# Repair hold at both corners, with a margin for the detailed route: on this spine's first detailed
# route the hold slack fell by up to 11 ps at FF from the global route's, and with a 10 ps margin the
# routed top missed by 1.0 ps at FF on one endpoint, so the margin covers the fall and that miss.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 13 -setup_margin 20 -max_buffer_percent 10

# Repair setup again with the hold buffers in. On the trial before this pass, hold repair took the
# slack from +20.0 to -21.2 ps, since it kept only positive setup slack and not the margin.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10

# Legalize the repairs and route the nets that moved
# The repairs put repeaters on the home port's wires in the bare channel, so the legalizer may move
# a cell as far as in placement.
global_route -start_incremental
place_channel_buffers
detailed_placement -max_displacement {170 60}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(TOP_DIR)/reports/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing

top_report_slack repaired func {slow fast}
puts "global route: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout misses on the estimates"
foreach end {home west} {
  report_port_repeaters $end {slow fast}
}
top_report_threshold_mix
report_design_area
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1

write_db $::env(TOP_DIR)/6_1_grt.odb
