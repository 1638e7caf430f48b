# sf_slice slack summary

# Print setup and hold slack of the session's mode at each corner, one line a corner
proc report_corner_slack {stage mode corners} {
  foreach corner $corners {
    puts [format "slack %s %s %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $stage $mode $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

# Count the threshold mix of the standard cells, taps and fill left out
proc report_threshold_mix {} {
  set mix {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> threshold]} {
      dict incr mix $threshold
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $mix]]
  puts [format "threshold mix of %d cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $mix L] / $cells}] [expr {100.0 * [dict get $mix R] / $cells}] \
    [expr {100.0 * [dict get $mix SL] / $cells}]]
}
