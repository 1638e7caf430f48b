# sf_slice global placement

set build $::env(SLICE_DIR)
source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl
set_thread_count $::env(THREADS)

asap7_read_libs slow $sram_master
read_db $build/3_scan.odb
asap7_parasitics
read_sdc constraints/sf_slice_func.sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Drop the synthesis buffers, which placement makes meaningless, and give each tie load its own cell
remove_buffers
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Buffer every port, by hand where buffer_ports skips an input held by case analysis
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port {scan_en mbist_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name ${port}_input -net_name ${port}_buffered
}

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns

write_db $build/4_1_global.odb
