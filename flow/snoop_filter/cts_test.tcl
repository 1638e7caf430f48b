# snoop_filter hold repair in a test mode

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)
set mode $::env(TOP_MODE)

# The FF Liberty of the platform is a later release than the SS one, with arcs that SS lacks
# on a few XOR and half-adder cells (STA-1111). Both corners are read as the platform ships them.
suppress_message STA 1111
top_read_libs {slow fast}
read_db $::env(TOP_DIR)/$::env(TOP_IN).odb
asap7_parasitics
top_routing_layers

set ::clock_tree_built 1
read_sdc constraints/snoop_filter_$mode.sdc

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, which would leave the
# gated registers unclocked in shift although sign-off times them. Hold the flip-flops' scan enables
# instead of the port, so that the chains are timed behind every clock gate.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_scan_en]
  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
  set_case_analysis 1 $enables
  puts "shift: scan enable held on [llength $enables] flip-flops"
}
estimate_parasitics -placement
top_report_slack cts $mode {slow fast}

# Repair hold at both corners
repair_timing -hold -hold_margin 5 -max_buffer_percent 25
place_channel_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

top_report_slack repaired $mode {slow fast}
report_design_area
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1

write_db $::env(TOP_DIR)/$::env(TOP_OUT).odb
