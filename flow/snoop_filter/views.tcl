# snoop_filter views

source flow/common/asap7.tcl
source flow/snoop_filter/repeaters.tcl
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

# Put an end's port buffers on the rows kept for them at the channel's end, each on the free sites
# nearest its pin, and fix them there. Placement blockages over the sites left free keep every other
# cell out, so a stage that resizes the buffers runs this again before it legalizes. (A blockage over
# the buffers themselves fails the legalizer's check that each cell stands on a row.)
proc place_port_buffers {end} {
  set block [ord::get_db_block]
  set buffers {}
  foreach port [lsort -dictionary [lmap port [get_ports [channel_end $end ports]] {get_full_name $port}]] {
    set bterm [$block findBTerm $port]
    if {[$bterm getNet] eq "NULL"} continue
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] == 0} continue
    if {[llength $iterms] != 1} {
      error "$end buffers: port $port reaches [llength $iterms] cells, not its buffer alone"
    }
    set inst [[lindex $iterms 0] getInst]
    dict set buffers [$inst getName] [list $inst [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]]
  }

  # Clear the blockages over the end's rows.
  set rows [rows_named [channel_end $end rows]]
  set rows_west [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
  set rows_east [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]
  foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] xMax] > $rows_west && [[$blockage getBBox] xMin] < $rows_east} {
      odb::dbBlockage_destroy $blockage
    }
  }

  # Find the free sites of each row around its taps and end caps. Other cells that the global placer
  # left there (the clock multiplexer, by the west pins) are moved out by the legalizer.
  set occupied {}
  foreach row $rows {
    set box [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
      if {[dict exists $buffers [$inst getName]] || ![$inst isFixed]} continue
      set cell [$inst getBBox]
      if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin] || [$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
    dict set occupied [$row getName] $taken
  }

  # Fill each row from its end at the die edge, nearest row to the pin first.
  set from_east [expr {[channel_end $end edge] eq "east"}]
  dict for {name entry} $buffers {
    lassign $entry inst pin_y
    set width [[$inst getMaster] getWidth]
    set placed 0
    foreach row [lsort -command [list apply {{y a b} {expr {abs([[$a getBBox] yMin] - $y) - abs([[$b getBBox] yMin] - $y)}}} $pin_y] $rows] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      if {$from_east} {
        set x [expr {[$box xMax] - $width}]
        set x [expr {$x - ($x - [$box xMin]) % $site}]
      } else {
        set x [$box xMin]
      }
      while {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
        set clash 0
        foreach span [dict get $occupied [$row getName]] {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clash 1
            if {$from_east} {
              set x [expr {[lindex $span 0] - $width}]
              set x [expr {$x - ($x - [$box xMin]) % $site}]
            } else {
              set x [expr {[lindex $span 1] + ($site - ([lindex $span 1] - [$box xMin]) % $site) % $site}]
            }
            break
          }
        }
        if {!$clash} break
      }
      if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
      $inst setPlacementStatus PLACED
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      dict lappend occupied [$row getName] [list $x [expr {$x + $width}]]
      set placed 1
      break
    }
    if {!$placed} {
      error "$end buffers: no room for $name on the $end rows"
    }
  }

  # Block the sites that are left.
  set blocked 0
  foreach row $rows {
    set box [$row getBBox]
    set x [$box xMin]
    foreach span [lsort -integer -index 0 [dict get $occupied [$row getName]]] {
      if {[lindex $span 0] > $x} {
        odb::dbBlockage_create $block $x [$box yMin] [lindex $span 0] [$box yMax]
        incr blocked
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < [$box xMax]} {
      odb::dbBlockage_create $block $x [$box yMin] [$box xMax] [$box yMax]
      incr blocked
    }
  }
  puts "$end buffers: [dict size $buffers] buffers fixed on [llength $rows] rows at the $end pins, $blocked gaps blocked"
  fix_port_repeaters $end
}

# Fix the port buffers and repeaters at both ends of the channel
proc place_channel_buffers {} {
  foreach end [dict keys $::channel_ends] {
    place_port_buffers $end
  }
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
