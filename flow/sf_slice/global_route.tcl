# sf_slice global routing and repair

set build $::env(SLICE_DIR)
source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl
source flow/sf_slice/slack.tcl
set_thread_count $::env(THREADS)

# The FF Liberty of the platform is a later release than the SS one, with arcs that SS lacks
# on a few XOR and half-adder cells (STA-1111). Both corners are read as the platform ships them.
suppress_message STA 1111
asap7_read_libs {slow fast} $sram_master
read_db $build/5_cts.odb
asap7_parasitics

set ::clock_tree_built 1
read_sdc constraints/sf_slice_func.sdc

# Route M2 to M6 around the reserved M6 stripes, which are obstructions in the database
set_routing_layers -signal $signal_layers -clock $clock_layers

# Derate M2 and M3 hardest, since the detailed router reaches every cell pin through them. A flat
# 0.25 left M5 and M6 at 8% and 13% of their tracks and crowded M2 and M3 in the SRAM channels.
foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.25 M5 0.15 M6 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack global func {slow fast}

# Repair slew and capacitance on the routed estimates, with the test enables free as in placement
unset_case_analysis [get_ports {scan_en mbist_en}]
repair_design
set_case_analysis 0 [get_ports {scan_en mbist_en}]

# Repair setup, then hold at both corners, with smaller margins than after the tree
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

# Legalize the repairs and route the nets that moved
set_placement_padding -global -left $cell_padding -right $cell_padding
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing

report_corner_slack repaired func {slow fast}
report_threshold_mix
report_design_area
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1

write_db $build/6_1_grt.odb
