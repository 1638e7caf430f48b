# Flat timing of one mode and corner

source scripts/flat_load.tcl

# Count drivers with loads but no parasitics. Outputs that drive nothing (clock tree dummy loads,
# unused input bits) need none.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set bare 0
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ unannotated} $line]} {
    set section bare
  } elseif {[regexp {Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)} $line -> name]} {
    if {$section eq "partial"} {
      incr partial
    } elseif {$section eq "bare"} {
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
      if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > ($pin eq "" ? 0 : 1)} {
        incr bare
      }
    }
  }
}
progress "$bare loaded drivers without parasitics, $partial partly annotated"

# Slack over every endpoint
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
progress [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]

# Worst slack of the paths into and out of the slices
proc worst_through {delay pins} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
set crossing {}
foreach delay {max min} {
  foreach {direction pins} [list into $slice_inputs out_of $slice_outputs] {
    dict set crossing ${delay}_$direction [worst_through $delay $pins]
  }
}
progress "across the boundary: setup [dict get $crossing max_into] ps into the slices, [dict get $crossing max_out_of] ps out;\
  hold [dict get $crossing min_into] ps into, [dict get $crossing min_out_of] ps out"

# Keep the figures for the comparison of the levels
set summary [open $::env(FLAT_SUMMARY) w]
puts $summary [list level $level mode $mode corner $corner clock $clock_model \
  setup_wns [format %.1f $setup_wns] setup_tns [format %.1f $setup_tns] \
  hold_wns [format %.1f $hold_wns] hold_tns [format %.1f $hold_tns] \
  setup_into [dict get $crossing max_into] setup_out_of [dict get $crossing max_out_of] \
  hold_into [dict get $crossing min_into] hold_out_of [dict get $crossing min_out_of] \
  bare_drivers $bare partial_drivers $partial]
close $summary

# Report the worst paths of the corner's check
set check [dict get {slow max fast min} $corner]
report_checks -path_delay $check -group_path_count 5 -format end
report_checks -path_delay $check -format full_clock_expanded -fields {fanout cap slew} -digits 1
progress "done"
