# Clock skew across the slice boundary

source scripts/flat_load.tcl

# Early and late arrival of the rising clock edge at a register's clock pin, over every clock that
# reaches it. An ideal clock reaches the top's registers at its set latency.
proc clock_arrival {pin} {
  global clock_model top_latency
  if {$clock_model eq "ideal" && ![string match u_slice* [get_full_name $pin]]} {
    return [list $top_latency $top_latency]
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\(clock (prop|ideal)\)} [$path tag]]} {
        lappend found [$path arrival]
      }
    }
    $paths finish
    if {[llength $found] == 0} {
      return {}
    }
    lappend times [tcl::mathfunc::$side {*}$found]
  }
  return [lmap time $times {expr {$time * 1e12}}]
}

# the clock pin of the register or SRAM that drives a pin
proc clock_pin_of {output} {
  foreach pin [get_pins -of_objects [get_cells -of_objects $output]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      return $pin
    }
  }
  return ""
}

# SRAMs have a hold time of their own and no port register role
proc is_memory {pin} {
  string match fake* [get_property [get_cells -of_objects $pin] ref_name]
}

# Take the register pairs from the hold paths across the boundary, one path for each endpoint:
# into a slice, a top register launches and the slice's port register captures, and the reverse
# out of it. Paths that start or end at a port of the top or at an SRAM stay out.
set pairs {}
set fastest_launch ""
set largest_hold ""
foreach {direction pins} [list into $slice_inputs out_of $slice_outputs] {
  set paths [find_timing_paths -path_delay min -through $pins -group_path_count 100000 -endpoint_path_count 1]
  set count 0
  foreach path $paths {
    set output [get_property $path startpoint]
    if {[get_property $output is_port] || [get_property [get_property $path endpoint] is_port]} continue
    set capture [get_property $path endpoint_clock_pin]
    if {$capture eq ""} continue
    set start [clock_pin_of $output]
    if {$start eq "" || [is_memory $start] || [is_memory $capture]} continue
    set points [get_property $path points]
    set required [expr {[get_property [lindex $points end] arrival] - [get_property $path slack]}]

    set launch_times [clock_arrival $start]
    set capture_times [clock_arrival $capture]
    if {[llength $launch_times] != 2 || [llength $capture_times] != 2} continue
    lassign $launch_times launch_early launch_late
    lassign $capture_times capture_early capture_late
    set clock_to_output [expr {[get_property [lindex $points 0] arrival] - $launch_early}]
    set hold_time [expr {$required - $capture_late - 8.0}]
    set skew [expr {($capture_early + $capture_late) / 2 - ($launch_early + $launch_late) / 2}]

    if {$fastest_launch eq "" || $clock_to_output < $fastest_launch} {
      set fastest_launch $clock_to_output
    }
    if {$largest_hold eq "" || $hold_time > $largest_hold} {
      set largest_hold $hold_time
    }
    set slice [lindex [split [get_full_name [expr {$direction eq "into" ? $capture : $start}]] /] 0]
    lappend pairs [list $slice $direction [get_full_name $start] [get_full_name $capture] \
      [expr {($launch_early + $launch_late) / 2}] [expr {($capture_early + $capture_late) / 2}] $skew [get_property $path slack]]
    incr count
  }
  progress "$count register pairs $direction the slices"
}
if {[llength $pairs] == 0} {
  puts "FAIL no register pairs across the slice boundary"
  exit 1
}

# A port register pair joined by a bare wire keeps its hold while the capture clock is no later
# than the launch clock by more than the fastest clock-to-output less the largest hold time and the
# hold uncertainty. Take both from the boundary's own paths at this corner.
set bound [expr {$fastest_launch - $largest_hold - 8.0}]
progress [format "bound %.1f ps: clock-to-output %.1f ps, less hold time %.1f ps and 8 ps of uncertainty" \
  $bound $fastest_launch $largest_hold]

# Spread at each slice's port registers and at the top's registers facing them, and the worst
# pair. A pair from one slice to another through the top counts for the slice it enters.
set report [open $::env(BOUNDARY_REPORT) w]
set worst ""
foreach slice $slices {
  set slice_arrivals {}
  set top_arrivals {}
  set slice_worst ""
  foreach pair $pairs {
    lassign $pair name direction start capture launch_time capture_time skew slack
    if {$name ne $slice} continue
    foreach register [list $start $capture] time [list $launch_time $capture_time] {
      if {[string match $slice/* $register]} {
        dict set slice_arrivals $register $time
      } elseif {![string match u_slice* $register]} {
        dict set top_arrivals $register $time
      }
    }
    if {$slice_worst eq "" || $skew > [lindex $slice_worst 6]} {
      set slice_worst $pair
    }
  }
  if {$slice_worst eq ""} {
    puts "FAIL no register pairs across the boundary of $slice"
    exit 1
  }
  set inside [dict values $slice_arrivals]
  set outside [dict values $top_arrivals]
  lassign $slice_worst name direction start capture launch_time capture_time skew slack
  set line [format "%s: %d port registers at %.1f to %.1f ps (spread %.1f), %d top registers at %.1f to %.1f ps (spread %.1f);\
worst pair %s %s -> %s, capture %.1f ps after launch, hold slack %.1f ps" \
    $slice [llength $inside] [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside] \
    [expr {[tcl::mathfunc::max {*}$inside] - [tcl::mathfunc::min {*}$inside]}] \
    [llength $outside] [tcl::mathfunc::min {*}$outside] [tcl::mathfunc::max {*}$outside] \
    [expr {[tcl::mathfunc::max {*}$outside] - [tcl::mathfunc::min {*}$outside]}] \
    [string map {_ " "} $direction] $start $capture $skew $slack]
  puts "$level $mode $corner: $line"
  puts $report $line
  if {$worst eq "" || $skew > [lindex $worst 6]} {
    set worst $slice_worst
  }
}

# every pair, for the record
foreach pair [lsort -real -decreasing -index 6 $pairs] {
  puts $report [format "%-8s %-7s %8.1f %8.1f %7.1f %7.1f  %s -> %s" {*}[lrange $pair 0 1] {*}[lrange $pair 4 7] {*}[lrange $pair 2 3]]
}
close $report

set skew [lindex $worst 6]
set verdict [expr {$skew <= $bound ? "PASS" : "FAIL"}]
puts [format "%s boundary skew %s: worst pair %.1f ps (%s -> %s), bound %.1f ps, top clock %s" \
  $verdict $corner $skew [lindex $worst 2] [lindex $worst 3] $bound $clock_model]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
