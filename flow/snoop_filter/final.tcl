# snoop_filter fill, final database and extraction

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)

# The FF Liberty of the platform is a later release than the SS one, with arcs that SS lacks
# on a few XOR and half-adder cells (STA-1111). Both corners are read as the platform ships them.
suppress_message STA 1111
top_read_libs {slow fast}
read_db $::env(TOP_DIR)/6_eco.odb
asap7_parasitics

# The placement blockages that keep other cells out of the channel's islands would keep the fill out
# too, and an island's n-wells then reach no tap, so they go first.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Fill every gap in the rows with plain fillers of each threshold, so that a gap takes its neighbours'
# implant. Decap cells carry M1 of their own, which would meet the routed M1 wires.
set fill_cells {}
foreach threshold {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$threshold FILLERxp5_ASAP7_75t_$threshold
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the database and the DEF before extraction, which drops the router's patches
write_db $::env(TOP_DIR)/6_final.odb
write_def $::env(TOP_DIR)/6_final.def

# Write the final netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(TOP_DIR)/snoop_filter.v

# Extract the routed wires. The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $::env(TOP_DIR)/snoop_filter.spef

# Time the functional mode on the extracted wires
set ::clock_tree_built 1
read_sdc constraints/snoop_filter_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_DIR)/snoop_filter.spef
}
top_report_slack final func {slow fast}
top_report_threshold_mix
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1
