# snoop_filter placement repair and legalization

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)

top_read_libs slow
read_db $::env(TOP_DIR)/4_2_stitch.odb
asap7_parasitics
read_sdc constraints/snoop_filter_func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Size the west end's port buffers, the scan chains' included, and fix them and their repeaters in
# the channel.
size_port_buffers west
place_port_buffers west
place_port_repeaters west
estimate_parasitics -placement

# Repair slew, capacitance and fanout with the test enables free, so that the scan enable, held by
# case analysis in this mode, is buffered to its 11,000 flip-flops too. Then repair setup at the slow
# corner.
# The routed top of the redrawn spine broke the 320 ps slew limit at 60 pins on SS, where repair on
# the estimates had left none: one 99-load net in a command buffer and the home inputs. So repair
# with 20% of margin on slew and capacitance. (A fanout limit of 32 as well put 1,600 buffers on 281
# nets and took placed setup from +32.9 to -14.3 ps, so the margins alone serve.)
set test_ports [get_ports {test_mode test_scan_en test_mbist_en}]
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_ports
repair_timing -setup -repair_tns 100 -max_passes 20

# Move the cells that stand outside the rows into the arm. The placer leaves some of the home port's
# buffers in the bare channel near their pins, up to 163 um from the arm.
place_channel_buffers
detailed_placement -max_displacement {170 60}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Every cell's supply pins must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1

write_db $::env(TOP_DIR)/4_place.odb
