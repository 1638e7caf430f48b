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

# Earliest data arrival at a register's outputs, rising or falling, in ps
proc output_arrival {clock} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock] -filter "direction == output"] {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\(clock (prop|ideal)\)} [$path tag]]} {
          lappend found [$path arrival]
        }
      }
      $paths finish
    }
  }
  if {[llength $found] == 0} {
    return ""
  }
  return [expr {[tcl::mathfunc::min {*}$found] * 1e12}]
}

# the clock pin of the register, SRAM or clock gate that a pin belongs to
proc clock_pin_of {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other direction] eq "input" && [get_property $other is_clock]} {
      return $other
    }
  }
  return ""
}

# SRAMs have a hold time of their own and no port register role
proc is_memory {pin} {
  string match fake* [get_property [get_cells -of_objects $pin] ref_name]
}

# Take the registers on both sides of each slice pin from its fan-in and fan-out, through the top
# and the slices alike but not through constants. Into a slice, each top register that reaches an
# input pairs with the slice's port register behind it, and out of a slice the port register pairs
# with each top register that the output reaches. Top ports, SRAMs and constant drivers stay out.
set launches {}
set captures {}
set pair_slack {}
set skipped [dict create port 0 memory 0 unclocked 0 untimed 0]
foreach {direction pins} [list into $slice_inputs out_of $slice_outputs] {
  foreach pin $pins {
    set starts {}
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        dict incr skipped port
        continue
      }
      set clock [clock_pin_of $start]
      if {$clock eq ""} {
        dict incr skipped unclocked
        continue
      }
      if {[is_memory $clock]} {
        dict incr skipped memory
        continue
      }
      lappend starts $clock
    }

    set ends {}
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[get_property $end is_port]} {
        dict incr skipped port
        continue
      }
      set clock [clock_pin_of $end]
      if {$clock eq ""} {
        dict incr skipped unclocked
        continue
      }
      if {[is_memory $clock]} {
        dict incr skipped memory
        continue
      }
      lappend ends [list $end $clock]
    }
    if {[llength $starts] == 0} continue

    # Take each endpoint's required time and hold slack from its worst hold path alone
    foreach item $ends {
      lassign $item end capture
      set end_name [get_full_name $end]
      if {![dict exists $captures $end_name]} {
        set paths [find_timing_paths -path_delay min -to $end -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
          dict set captures $end_name {}
          dict incr skipped untimed
          continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set required [expr {[get_property [lindex [get_property $path points] end] arrival] - $slack}]
        dict set captures $end_name [list [get_full_name $capture] $capture $required $slack]
      }
      set record [dict get $captures $end_name]
      if {$record eq ""} continue
      set capture_name [lindex $record 0]
      set slack [lindex $record 3]
      foreach start $starts {
        set start_name [get_full_name $start]
        dict set launches $start_name $start
        set key [list $direction $start_name $capture_name]
        if {![dict exists $pair_slack $key] || $slack < [dict get $pair_slack $key]} {
          dict set pair_slack $key $slack
        }
      }
    }
  }
  progress "[dict size [dict filter $pair_slack script {key value} {expr {[lindex $key 0] eq $direction}}]] register pairs $direction the slices"
}
progress [format "left out: %d pins at top ports, %d at SRAMs, %d at constants or unclocked cells, %d endpoints without a hold path" \
  {*}[dict values $skipped]]
if {[dict size $pair_slack] == 0} {
  puts "FAIL no register pairs across the slice boundary"
  exit 1
}

# Clock arrivals at every register in a pair, with the launching registers' clock-to-output
set arrivals {}
set fastest_launch ""
dict for {name start} $launches {
  set times [clock_arrival $start]
  set output [output_arrival $start]
  if {[llength $times] != 2 || $output eq ""} {
    puts "FAIL no clock or output arrival at $name"
    exit 1
  }
  dict set arrivals $name $times
  set clock_to_output [expr {$output - [lindex $times 0]}]
  if {$fastest_launch eq "" || $clock_to_output < $fastest_launch} {
    set fastest_launch $clock_to_output
  }
}
set largest_hold ""
dict for {end_name record} $captures {
  if {$record eq ""} continue
  lassign $record capture_name capture required slack
  if {![dict exists $arrivals $capture_name]} {
    set times [clock_arrival $capture]
    if {[llength $times] != 2} {
      puts "FAIL no clock arrival at $capture_name"
      exit 1
    }
    dict set arrivals $capture_name $times
  }
  set hold_time [expr {$required - [lindex [dict get $arrivals $capture_name] 1] - 8.0}]
  if {$largest_hold eq "" || $hold_time > $largest_hold} {
    set largest_hold $hold_time
  }
}
progress "clock arrivals at [dict size $arrivals] registers"

# Skew of each pair, from the mean of early and late arrival on each side. A pair counts for the
# slice whose port register it holds, and a pair from one slice to another through the top for the
# slice it enters.
set pairs {}
dict for {key slack} $pair_slack {
  lassign $key direction start capture
  lassign [dict get $arrivals $start] launch_early launch_late
  lassign [dict get $arrivals $capture] capture_early capture_late
  set launch_time [expr {($launch_early + $launch_late) / 2}]
  set capture_time [expr {($capture_early + $capture_late) / 2}]
  set slice [lindex [split [expr {$direction eq "into" ? $capture : $start}] /] 0]
  lappend pairs [list $slice $direction $start $capture $launch_time $capture_time \
    [expr {$capture_time - $launch_time}] $slack]
}

# A port register pair joined by a bare wire keeps its hold while the capture clock is no later
# than the launch clock by more than the fastest clock-to-output less the largest hold time and the
# hold uncertainty. Take both from the boundary's own registers at this corner.
set bound [expr {$fastest_launch - $largest_hold - 8.0}]
progress [format "bound %.1f ps: clock-to-output %.1f ps, less hold time %.1f ps and 8 ps of uncertainty" \
  $bound $fastest_launch $largest_hold]

# Spread at each slice's port registers and at the top's registers facing them, and the worst pair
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
  if {$slice_worst eq "" || [dict size $slice_arrivals] == 0 || [dict size $top_arrivals] == 0} {
    puts "FAIL no register pairs across the boundary of $slice"
    exit 1
  }
  set inside [dict values $slice_arrivals]
  set outside [dict values $top_arrivals]
  lassign $slice_worst name direction start capture launch_time capture_time skew slack
  set line [format "%s: %d port registers at %.1f to %.1f ps (spread %.1f), %d top registers at %.1f to %.1f ps (spread %.1f);\
worst pair %s %s -> %s, capture %.1f ps after launch, endpoint hold slack %.1f ps" \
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
puts $report [format "%d pairs, bound %.1f ps" [llength $pairs] $bound]
foreach pair [lsort -real -decreasing -index 6 $pairs] {
  puts $report [format "%-8s %-7s %8.1f %8.1f %7.1f %7.1f  %s -> %s" {*}[lrange $pair 0 1] {*}[lrange $pair 4 7] {*}[lrange $pair 2 3]]
}
close $report

set skew [lindex $worst 6]
set verdict [expr {$skew <= $bound ? "PASS" : "FAIL"}]
puts [format "%s boundary skew %s: worst pair %.1f ps (%s -> %s), bound %.1f ps, %d pairs, top clock %s" \
  $verdict $corner $skew [lindex $worst 2] [lindex $worst 3] $bound [llength $pairs] $clock_model]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
