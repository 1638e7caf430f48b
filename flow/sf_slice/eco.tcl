# sf_slice threshold swap on the routed database

set build $::env(SLICE_DIR)
source flow/common/asap7.tcl
source flow/common/eco_vt.tcl
source flow/sf_slice/settings.tcl
source flow/sf_slice/slack.tcl
set_thread_count $::env(THREADS)

suppress_message STA 1111
asap7_read_libs {slow fast} $sram_master
read_db $build/6_route.odb
asap7_parasitics

# Time the functional mode on the extracted wires. The database is not written, since extraction
# drops the router's patches; the final stage applies the swaps to the routed database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/eco.spef
set ::clock_tree_built 1
read_sdc constraints/sf_slice_func.sdc
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef
report_corner_slack route func {slow fast}

# Swap the cells of every path within 5 ps of setup at SS to SLVT, and time again
set swaps [eco_vt_swaps slow 5]
eco_vt_apply $swaps
report_corner_slack swapped func {slow fast}
report_threshold_mix
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1
eco_vt_write $swaps $build/eco_swaps.txt
