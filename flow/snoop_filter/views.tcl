# snoop_filter views

source flow/common/asap7.tcl
set top_macros {fakeregfile_64x64 fakeram7_64x28}

# kit, SRAM and slice abstracts
proc top_read_lefs {} {
  global top_macros
  asap7_read_lefs $top_macros
  read_lef $::env(SLICE_LEF)
}

# kit, SRAM and slice timing views for each corner named
proc top_read_libs {corners} {
  global top_macros
  asap7_read_libs $corners $top_macros
  foreach corner $corners {
    read_liberty -corner $corner $::env(SLICE_LIB_[string toupper $corner])
  }
}

# signal and clock layers below the M8 and M9 mesh
proc top_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# the slice's clock insertion record of one corner, as a dict
proc top_slice_clock {corner} {
  set file [open $::env(SLICE_CLOCK_[string toupper $corner])]
  set record {}
  while {[gets $file line] >= 0} {
    dict set record {*}$line
  }
  close $file
  return $record
}

# setup and hold slack of the session's mode at each corner, one line a corner
proc top_report_slack {stage mode corners} {
  foreach corner $corners {
    puts [format "slack %s %s %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $stage $mode $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

# threshold mix of the standard cells, taps and fill left out
proc top_report_threshold_mix {} {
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
