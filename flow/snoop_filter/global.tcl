# snoop_filter global placement

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)

top_read_libs slow
read_db $::env(TOP_DIR)/3_3_scan.odb
asap7_parasitics
read_sdc constraints/snoop_filter_func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Drop the synthesis buffers, which placement makes meaningless, and give each tie load its own cell.
remove_buffers
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Buffer every port. Those held by case analysis are skipped by buffer_ports, so buffer them by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port {test_mode test_scan_en test_mbist_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name ${port}_input -net_name ${port}_buffered
}

# Size the home port's buffers, the inputs' to drive the wire to the repeaters, and fix them and the
# repeaters in the channel. The west end waits for the scan chains' port buffers, which stitching adds.
size_port_buffers home
place_port_buffers home
place_port_repeaters home

# Place for timing only. The placer's routability model counts the slices' closed M1 to M6 as tracks
# in use, so that nearly half of its tiles overflow wherever the cells stand. The global route after the
# clock tree judges congestion instead.
global_placement -timing_driven -density 0.62
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns

write_db $::env(TOP_DIR)/4_1_global.odb
