# snoop_filter placed timing of one mode

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)

top_read_libs slow
read_db $::env(TOP_DIR)/4_place.odb
asap7_parasitics

set block [ord::get_db_block]
set mode $::env(TOP_MODE)
read_sdc constraints/snoop_filter_$mode.sdc
estimate_parasitics -placement

# Location of a pin's instance, or of a port, in um.
proc place_of {pin} {
  global block
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the unit of a pin, from its instance's name
proc unit_of {pin} {
  set name [get_full_name $pin]
  expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "port"}
}

# the module of a register's pin, or the port itself
proc module_of {pin} {
  set name [get_full_name $pin]
  expr {[get_property $pin is_port] ? $name : [file dirname [file dirname $name]]}
}

# Report the worst and total slack at the slow corner, then the worst endpoints with where their
# paths start and end, the straight distance between, and the units they pass.
set report [open $::env(TOP_DIR)/timing_$mode.txt w]
set line [format "%s: setup WNS %.1f ps, TNS %.1f ps" $mode [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report $line
puts $line
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lassign [place_of $start] start_x start_y
  lassign [place_of $end] end_x end_y
  set units {}
  foreach point [get_property $path points] {
    set unit [unit_of [get_property $point pin]]
    if {[lindex $units end] ne $unit} {
      lappend units $unit
    }
  }
  puts $report [format "  %7.1f ps  %s (%.0f, %.0f) -> %s (%.0f, %.0f), %.0f um apart, through %s" \
    [get_property $path slack] [get_full_name $start] $start_x $start_y [get_full_name $end] $end_x $end_y \
    [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}] [join $units " > "]]
}

# Group the failing endpoints by the modules where their worst paths start and end.
set families {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set key [list [module_of [get_property $path startpoint]] [module_of [get_property $path endpoint]]]
  set slack [get_property $path slack]
  if {[dict exists $families $key]} {
    lassign [dict get $families $key] worst count
    dict set families $key [list [expr {min($worst, $slack)}] [incr count]]
  } else {
    dict set families $key [list $slack 1]
  }
}
puts $report "failing endpoints by start and end module: worst slack, endpoints"
foreach {key value} [lsort -stride 2 -index {1 0} -real $families] {
  lassign $key from to
  lassign $value worst count
  puts $report [format "  %7.1f ps %6d  %s -> %s" $worst $count $from $to]
}

# threshold mix of the standard cells, taps left out
set mix {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> threshold]} {
    dict incr mix $threshold
  }
}
set cells [tcl::mathop::+ {*}[dict values $mix]]
puts $report [format "threshold mix of %d cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $mix L] / $cells}] [expr {100.0 * [dict get $mix R] / $cells}] [expr {100.0 * [dict get $mix SL] / $cells}]]
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $::env(TOP_DIR)/timing_paths_$mode.txt
