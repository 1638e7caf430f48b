# provisional sf_slice abstract and timing view

# The slice's own views replace these once its flow writes them. The abstract comes from the slice's
# placed database; the timing view is written for one corner a session, since with several corners
# loaded every view gets the slow clock-to-output. The SDC drives no port here, as a driving cell on
# the clock port would be counted into every arc.
source flow/common/asap7.tcl
set_thread_count $::env(THREADS)

set corner $::env(SLICE_CORNER)
asap7_read_libs $corner fakeram_256x64
read_db $::env(SLICE_DATABASE)
asap7_parasitics

create_clock -name clk -period 909 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_load 5 [all_outputs]
estimate_parasitics -placement

set name [dict get {slow SS typical TT fast FF} $corner]
write_timing_model -library_name sf_slice_$name -cell_name sf_slice $::env(TOP_DIR)/slice/views/sf_slice_$name.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_DIR)/slice/views/sf_slice.lef
}
