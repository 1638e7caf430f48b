# sf_slice hold repair in scan shift

set build $::env(SLICE_DIR)
source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl
source flow/sf_slice/slack.tcl
set_thread_count $::env(THREADS)

# The FF Liberty of the platform is a later release than the SS one, with arcs that SS lacks
# on a few XOR and half-adder cells (STA-1111). Both corners are read as the platform ships them.
suppress_message STA 1111
asap7_read_libs {slow fast} $sram_master
read_db $build/5_1_cts.odb
asap7_parasitics

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_placement_padding -global -left $cell_padding -right $cell_padding

set ::clock_tree_built 1
read_sdc constraints/sf_slice_shift.sdc

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, which would leave the
# gated registers unclocked here although sign-off times them. Hold the flip-flops' scan enables
# instead of the port, so that the chains are timed behind every clock gate.
unset_case_analysis [get_ports scan_en]
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
set_case_analysis 1 $enables
puts "shift: scan enable held on [llength $enables] flip-flops"
estimate_parasitics -placement
report_corner_slack cts shift {slow fast}

# Repair hold along the chains at both corners
repair_timing -hold -hold_margin 15 -max_buffer_percent 25
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corner_slack repaired shift {slow fast}
report_design_area
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1

write_db $build/5_cts.odb
