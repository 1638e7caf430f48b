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
set base $build/views/sf_slice_${name}_base.lib
write_timing_model -library_name sf_slice_$name -cell_name sf_slice $base

# Time every boundary pin over clock slew, data slew and load. The model writer leaves the derates
# out and times its arcs at zero slew, which made the view up to 35 ps optimistic at an input.
source flow/sf_slice/characterize.tcl
set grid $build/views/sf_slice_${name}_grid.csv
characterize_boundary $grid {5 10 20 30 40 60 80 120 160} {5 10 20 40 80 160 320} \
  {1.44 2.88 5.76 11.52 17.28 23.04 28.8 34.56 46.08 57.6 69.12 80.64 92.16} [list read_spef $build/views/sf_slice_$name.spef]

# Rewrite the boundary arcs from that timing, with margins for the tables' interpolation: 1 ps on
# setup and hold, and 2.5 ps on clock-to-output, whose delay scatters by up to 2 ps off a straight line
# between loads above 46 fF. The late and early derates are those of the top's SDC, which it applies
# again to every clock-to-output arc.
puts [exec python3 scripts/slice_liberty.py $base $grid 1.05 0.95 1.0 2.5 $build/views/sf_slice_$name.lib]
