# snoop_filter timing of one mode at both corners

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)
set mode $::env(TOP_MODE)
set stage $::env(TOP_STAGE)
set database $::env(TOP_DB)

# The FF Liberty of the platform is a later release than the SS one, with arcs that SS lacks
# on a few XOR and half-adder cells (STA-1111). Both corners are read as the platform ships them.
suppress_message STA 1111
top_read_libs {slow fast}
read_db $database
asap7_parasitics
top_routing_layers

# Before the tree the clocks are ideal and the port budgets count from the clock's edge.
if {![string match 4_* [file tail $database]]} {
  set ::clock_tree_built 1
}
read_sdc constraints/snoop_filter_$mode.sdc

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1. Hold the
# flip-flops' scan enables instead of the port, as sign-off's timing of the gated registers assumes.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}

# Take parasitics from the placement, the global routes or the extracted final layout
switch $::env(TOP_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    estimate_parasitics -global_routing
  }
  extracted {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(TOP_DIR)/snoop_filter.spef
    }
  }
}

top_report_slack $stage $mode {slow fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1
