# Setup cost of meeting the boundary skew bound by the clock alone, an estimate
#
# Reads the boundary skew check's reports at SS and FF (every register pair with its skew, and the
# bound), and in a flat SS session of the functional mode the setup slack at each pair's capture
# register. For each pair it takes the clock shift at SS that would bring the pair within its bound
# at both corners: the excess over the SS bound, or the excess over the FF bound scaled by the pair's
# own SS/FF skew ratio, whichever is larger. Moving the capture clock earlier (or the launch clock
# later) by that much takes the same from the setup slack of the paths into the capture register.
# The estimate leaves out the other paths of the moved registers and any repair.
#
#   make's flat_session variables, with FLAT_LEVEL=flat FLAT_MODE=func FLAT_CORNER=slow, and
#   BOUNDARY_SLOW=build/checks_sta/boundary/slow.txt BOUNDARY_FAST=build/checks_sta/boundary/fast.txt
#   COST_REPORT=cost.txt: sta -exit scripts/boundary_setup_cost.tcl

source scripts/flat_load.tcl

# every pair of one report: {direction launch capture} -> skew, and the bound
proc read_pairs {path} {
  set file [open [need $path]]
  set pairs {}
  set bound ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\d+ pairs, bound (-?[0-9.]+) ps$} $line -> value]} {
      set bound $value
      continue
    }
    if {[regexp {^(u_slice\d)\s+(into|out_of)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+) -> (\S+)$} \
           $line -> slice direction launch capture skew slack start end]} {
      dict set pairs [list $direction $start $end] $skew
    } elseif {[string match "u_slice*" $line] && ![string match "*port registers*" $line]} {
      puts "FAIL unparsed pair line in $path: $line"
      exit 1
    }
  }
  close $file
  if {$bound eq "" || [dict size $pairs] == 0} {
    puts "FAIL no bound or no pairs in $path"
    exit 1
  }
  return [list $bound $pairs]
}
lassign [read_pairs $::env(BOUNDARY_SLOW)] bound_slow pairs_slow
lassign [read_pairs $::env(BOUNDARY_FAST)] bound_fast pairs_fast
progress [format "pairs: %d at SS (bound %.1f ps), %d at FF (bound %.1f ps)" [dict size $pairs_slow] $bound_slow \
  [dict size $pairs_fast] $bound_fast]

# the shift that each capture register needs, over its pairs
set need {}
set missing 0
dict for {key skew_slow} $pairs_slow {
  if {![dict exists $pairs_fast $key]} {
    incr missing
    continue
  }
  set skew_fast [dict get $pairs_fast $key]
  set ratio [expr {$skew_fast > 1.0 && $skew_slow > 1.0 ? $skew_slow / $skew_fast : 1.6}]
  set shift [expr {max(0.0, $skew_slow - $bound_slow, ($skew_fast - $bound_fast) * $ratio)}]
  lassign $key direction start end
  set previous [expr {[dict exists $need $end] ? [lindex [dict get $need $end] 0] : -1.0}]
  if {$shift > $previous} {
    dict set need $end [list $shift $direction $start]
  }
}
progress "capture registers: [dict size $need]; pairs at SS without an FF twin: $missing"

# setup slack at SS at each capture register's data pin
set rows {}
foreach end [dict keys $need] {
  lassign [dict get $need $end] shift direction start
  set cell [get_cells -of_objects [get_pins $end]]
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} continue
    set slack [get_property [lindex $paths 0] slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} continue
  lappend rows [list $end $direction $shift $worst [expr {$worst - $shift}]]
}
progress "setup slack read at [llength $rows] capture registers"

set report [open $::env(COST_REPORT) w]
foreach direction {into out_of} {
  set these [lsearch -all -inline -index 1 $rows $direction]
  set moved [lmap row $these {expr {[lindex $row 2] > 0.0 ? $row : [continue]}}]
  set short [lmap row $these {expr {[lindex $row 4] < 0.0 ? $row : [continue]}}]
  set line [format "%s: %d capture registers, %d need a shift (largest %.1f ps at SS), %d would miss setup at SS" \
    $direction [llength $these] [llength $moved] \
    [expr {[llength $moved] ? [tcl::mathfunc::max {*}[lmap row $moved {lindex $row 2}]] : 0.0}] [llength $short]]
  puts $line
  puts $report $line
  # by unit: the first two levels of the capture register's name
  set units {}
  foreach row $short {
    set unit [join [lrange [split [lindex $row 0] /] 0 1] /]
    set worst [expr {[dict exists $units $unit] ? min([lindex [dict get $units $unit] 0], [lindex $row 4]) : [lindex $row 4]}]
    set count [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 1] + 1 : 1}]
    dict set units $unit [list $worst $count]
  }
  dict for {unit value} $units {
    puts $report [format "  %-40s %5d registers, worst %.1f ps" $unit [lindex $value 1] [lindex $value 0]]
  }
}
puts $report "capture register, direction, shift at SS, setup slack at SS, after the shift"
foreach row [lsort -real -index 4 $rows] {
  puts $report [format "%s %s %.1f %.1f %.1f" {*}$row]
}
close $report
