# Flat timing verdict and the views' error

# usage: tclsh scripts/flat_verdict.tcl SETUP_PENDING_PS HOLD_PENDING_PS SUMMARY...
set arguments [lassign $argv setup_pending hold_pending]
set figures {}
foreach path $arguments {
  if {![file readable $path]} {
    puts "FAIL missing result $path"
    exit 1
  }
  set file [open $path]
  set record [string trim [read $file]]
  close $file
  if {[catch {dict get $record level}]} {
    puts "FAIL unreadable result $path"
    exit 1
  }
  dict set figures [dict get $record level] [dict get $record mode] [dict get $record corner] $record
}
if {![dict exists $figures flat]} {
  puts "FAIL no flat result among $arguments"
  exit 1
}

# Difference of two figures, or a dash where either is missing
proc difference {first second} {
  if {![string is double -strict $first] || ![string is double -strict $second]} {
    return "-"
  }
  format %.1f [expr {$first - $second}]
}

# one line a mode and corner, flat against the views where both ran
set failures {}
puts [format "%-6s %-5s %-10s | %9s %11s %8s %9s | %27s | %27s" mode corner clock "setup WNS" "TNS" "hold WNS" "THS" \
  "crossing setup in / out" "crossing hold in / out"]
dict for {mode corners} [dict get $figures flat] {
  dict for {corner record} $corners {
    set crossing_setup "[dict get $record setup_into] / [dict get $record setup_out_of]"
    set crossing_hold "[dict get $record hold_into] / [dict get $record hold_out_of]"
    puts [format "%-6s %-5s %-10s | %9s %11s %8s %9s | %27s | %27s" $mode $corner "flat [dict get $record clock]" \
      [dict get $record setup_wns] [dict get $record setup_tns] [dict get $record hold_wns] [dict get $record hold_tns] \
      $crossing_setup $crossing_hold]
    if {[dict exists $figures views $mode $corner]} {
      set views [dict get $figures views $mode $corner]
      puts [format "%-6s %-5s %-10s | %9s %11s %8s %9s | %27s | %27s" "" "" views \
        [dict get $views setup_wns] [dict get $views setup_tns] [dict get $views hold_wns] [dict get $views hold_tns] \
        "[dict get $views setup_into] / [dict get $views setup_out_of]" "[dict get $views hold_into] / [dict get $views hold_out_of]"]
      puts [format "%-6s %-5s %-10s | %9s %11s %8s %9s | %27s | %27s" "" "" "views error" \
        [difference [dict get $views setup_wns] [dict get $record setup_wns]] "" \
        [difference [dict get $views hold_wns] [dict get $record hold_wns]] "" \
        "[difference [dict get $views setup_into] [dict get $record setup_into]] / [difference [dict get $views setup_out_of] [dict get $record setup_out_of]]" \
        "[difference [dict get $views hold_into] [dict get $record hold_into]] / [difference [dict get $views hold_out_of] [dict get $record hold_out_of]]"]
    }

    # Judge setup at the slow corner and hold at both, as sign-off does
    if {$corner eq "slow" && [dict get $record setup_wns] < -$setup_pending} {
      lappend failures "$mode setup [dict get $record setup_wns] ps"
    }
    if {[dict get $record hold_wns] < -$hold_pending} {
      lappend failures "$mode $corner hold [dict get $record hold_wns] ps"
    }
    if {[dict get $record bare_drivers] > 0} {
      puts "note: $mode $corner has [dict get $record bare_drivers] loaded drivers without parasitics"
    }
  }
}
puts "views error: the views' slack less the flat slack, so a positive figure means the views are optimistic"

if {[llength $failures] > 0} {
  puts "FAIL flat timing beyond the pending -$setup_pending ps setup and -$hold_pending ps hold: [join $failures {, }]"
  exit 1
}
puts "PASS flat timing within the pending -$setup_pending ps setup and -$hold_pending ps hold"
