# sf_slice timing of one mode

source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl
source flow/sf_slice/slack.tcl
set_thread_count $::env(THREADS)
set mode $::env(SLICE_MODE)
set stage $::env(SLICE_STAGE)
set database $::env(SLICE_DB)

# The FF Liberty of the platform is a later release than the SS one, with arcs that SS lacks
# on a few XOR and half-adder cells (STA-1111). Both corners are read as the platform ships them.
suppress_message STA 1111
asap7_read_libs {slow fast} $sram_master
read_db $database
asap7_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

set ::clock_tree_built 1
read_sdc constraints/sf_slice_$mode.sdc

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1. Hold the
# flip-flops' scan enables instead of the port, as sign-off's timing of the gated registers assumes.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}

# Take parasitics from the placement, the global routes or an extraction of the routed wires
switch $::env(SLICE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    estimate_parasitics -global_routing
  }
  extracted {
    set spef $::env(SLICE_DIR)/report_$stage.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
      write_spef $spef
    }
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
}

report_corner_slack $stage $mode {slow fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
