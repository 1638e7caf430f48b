# sf_slice fill, final database and extraction

set build $::env(SLICE_DIR)
source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl
source flow/sf_slice/slack.tcl
set_thread_count $::env(THREADS)

# The FF Liberty of the platform is a later release than the SS one, with arcs that SS lacks
# on a few XOR and half-adder cells (STA-1111). Both corners are read as the platform ships them.
suppress_message STA 1111
asap7_read_libs {slow fast} $sram_master
read_db $build/6_route.odb
asap7_parasitics

# Apply the threshold swaps that the routed timing called for
source flow/common/eco_vt.tcl
eco_vt_apply [eco_vt_read $build/eco_swaps.txt]

# Fill every gap in the rows with plain fillers. Decap cells carry M1 of their own, which
# would meet the routed M1 wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the database and the DEF before extraction, which drops the router's patches. The DEF for
# the GDS leaves out the reserved M6 stripes, which are routing obstructions and no metal.
write_db $build/6_final.odb
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/6_final.def

# Write the final netlist without fill and taps
file mkdir $build/views
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/views/sf_slice.v

# Extract the routed wires. The kit has one set of extraction rules, so the three corners'
# SPEF files are the same extraction under each corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
foreach name {SS TT FF} {
  write_spef $build/views/sf_slice_$name.spef
}

# Time the functional mode on the extracted wires
set ::clock_tree_built 1
read_sdc constraints/sf_slice_func.sdc
read_spef -corner slow $build/views/sf_slice_SS.spef
read_spef -corner fast $build/views/sf_slice_FF.spef
report_corner_slack final func {slow fast}
report_threshold_mix
report_design_area
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1
