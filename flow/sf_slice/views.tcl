# sf_slice timing view of one corner

set build $::env(SLICE_DIR)
set corner $::env(SLICE_CORNER)
set name [dict get {slow SS typical TT fast FF} $corner]
source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl
set_thread_count $::env(THREADS)

# Load this corner alone. With several loaded, every view would get the slow clock-to-output.
asap7_read_libs $corner $sram_master
read_db $build/6_final.odb
asap7_parasitics
read_sdc constraints/sf_slice_views.sdc
set_propagated_clock [all_clocks]
read_spef $build/views/sf_slice_$name.spef

# Record the insertion delay at the registers, which the top balances its own tree to
source /opt/signoff/sdc.tcl
set mean [mean_clock_arrival clk]
set early {}
set late {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  lappend early [get_property $pin arrival_min_rise]
  lappend late [get_property $pin arrival_max_rise]
}
set record [open $build/views/sf_slice_${name}_clock.txt w]
puts $record "corner $name"
puts $record [format "insertion_mean_ps %.1f" $mean]
puts $record [format "insertion_earliest_ps %.1f" [tcl::mathfunc::min {*}$early]]
puts $record [format "insertion_latest_ps %.1f" [tcl::mathfunc::max {*}$late]]
close $record
puts [exec cat $build/views/sf_slice_${name}_clock.txt]

# Write the model with the slice's own insertion delay in its arcs and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sf_slice_$name -cell_name sf_slice $build/views/sf_slice_$name.lib
