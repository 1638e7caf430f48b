# snoop_filter threshold swap on the routed database

source flow/snoop_filter/views.tcl
source flow/common/eco_vt.tcl
source flow/snoop_filter/eco_swaps.tcl
set_thread_count $::env(THREADS)

# The FF Liberty of the platform is a later release than the SS one, with arcs that SS lacks
# on a few XOR and half-adder cells (STA-1111). Both corners are read as the platform ships them.
suppress_message STA 1111
top_read_libs {slow fast}
read_db $::env(TOP_DIR)/6_route.odb
asap7_parasitics

# Time the functional mode on the extracted wires. The database is not written, since extraction
# drops the router's patches; the final stage applies the swaps to the routed database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $::env(TOP_DIR)/eco.spef
set ::clock_tree_built 1
read_sdc constraints/snoop_filter_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_DIR)/eco.spef
}
top_report_slack route func {slow fast}

# Swap to SLVT the cells within 5 ps of a setup miss
set swaps [top_vt_swaps 5]
eco_vt_apply $swaps
top_report_slack swapped func {slow fast}
top_report_threshold_mix
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1
eco_vt_write $swaps $::env(TOP_DIR)/eco_swaps.txt
