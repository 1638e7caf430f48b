# snoop_filter channel repeaters

set repeater_input_cell BUFx6f_ASAP7_75t_R
set repeater_output_cell BUFx4f_ASAP7_75t_R

# Ends of the horizontal channel: the die edge, the suffixes of the rows kept for the port buffers
# and for the repeaters, and the ports. The clock ports clk and test_clk stand at the west end too but
# are left to the clock tree.
set channel_ends {
  home {edge east rows home repeater_rows repeater ports {home_in_* home_out_*}}
  west {edge west rows west repeater_rows west_repeater ports {rst_n test_mode test_scan_en test_scan_in* test_scan_out* test_mbist_*}}
}

proc channel_end {end key} {
  dict get $::channel_ends $end $key
}

# channel rows with a suffix, as the floorplan names them after the row they were cut from
proc rows_named {suffix} {
  lmap row [[ord::get_db_block] getRows] {expr {[regexp "^ROW_\[0-9\]+_$suffix\$" [$row getName]] ? $row : [continue]}}
}

# Add rows of a given width at the middle of the channel between an end's rows and the arm, level with
# the end's rows, and block them whole until the repeaters are placed.
proc add_repeater_rows {end width} {
  set block [ord::get_db_block]
  set end_rows [rows_named [channel_end $end rows]]
  set arm_rows [rows_named arm]
  if {[channel_end $end edge] eq "east"} {
    set west_edge [tcl::mathfunc::max {*}[lmap row $arm_rows {[$row getBBox] xMax}]]
    set east_edge [tcl::mathfunc::min {*}[lmap row $end_rows {[$row getBBox] xMin}]]
  } else {
    set west_edge [tcl::mathfunc::max {*}[lmap row $end_rows {[$row getBBox] xMax}]]
    set east_edge [tcl::mathfunc::min {*}[lmap row $arm_rows {[$row getBBox] xMin}]]
  }
  set site [[lindex $end_rows 0] getSite]
  set site_width [$site getWidth]
  set sites [expr {int(round([ord::microns_to_dbu $width] / double($site_width)))}]
  set low [expr {($west_edge + $east_edge - $sites * $site_width) / 2}]
  set low [expr {$low - $low % $site_width}]
  foreach row $end_rows {
    set box [$row getBBox]
    odb::dbRow_create $block [regsub "_[channel_end $end rows]\$" [$row getName] _[channel_end $end repeater_rows]] \
      $site $low [$box yMin] [$row getOrient] HORIZONTAL $sites $site_width
  }
  set south [tcl::mathfunc::min {*}[lmap row $end_rows {[$row getBBox] yMin}]]
  set north [tcl::mathfunc::max {*}[lmap row $end_rows {[$row getBBox] yMax}]]
  odb::dbBlockage_create $block $low $south [expr {$low + $sites * $site_width}] $north
  puts [format "%s repeater rows: %.3f um wide at x %.3f um, %.1f um from the rows to the west and %.1f um from those to the east" \
    $end [ord::dbu_to_microns [expr {$sites * $site_width}]] [ord::dbu_to_microns $low] \
    [ord::dbu_to_microns [expr {$low - $west_edge}]] [ord::dbu_to_microns [expr {$east_edge - $low - $sites * $site_width}]]]
}

# repeaters on an end's wires, by name in whichever module insert_buffer put them
proc port_repeaters {end} {
  lmap inst [[ord::get_db_block] getInsts] {expr {[string match ${end}_repeater_* [lindex [split [$inst getName] /] end]] ? $inst : [continue]}}
}

# Give each of an end's port buffers the drive for its wire to the repeaters: the inputs' a BUFx6f,
# the outputs' a BUFx4f. Cells other than buffers on a port (the scan outputs' gates before
# stitching) are left alone.
proc size_port_buffers {end} {
  set block [ord::get_db_block]
  foreach port [get_ports [channel_end $end ports]] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set master [expr {[$bterm getIoType] eq "INPUT" ? "BUFx6f_ASAP7_75t_R" : "BUFx4f_ASAP7_75t_R"}]
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

# Put a repeater on each of an end's wires between the port's buffer and the arm, at the middle of the
# channel level with the wire's pin, then fix it on the repeater rows. The wires between the pins, the
# port buffers and the repeaters are kept from the resizer, since a repair buffer on them would stand in
# the bare channel and the legalizer would take it into the arm. The repeaters themselves can't be kept:
# repair_design fails on a net that it would buffer before a load marked dont_touch (RSZ-3006).
proc place_port_repeaters {end} {
  global repeater_input_cell repeater_output_cell
  set block [ord::get_db_block]
  set island [[lindex [rows_named [channel_end $end repeater_rows]] 0] getBBox]
  set middle_x [ord::dbu_to_microns [expr {([$island xMin] + [$island xMax]) / 2}]]

  # Insert the repeaters, the inputs' before the port buffers' loads and the outputs' before the port
  # buffers.
  set count 0
  foreach port [lsort -dictionary [lmap port [get_ports [channel_end $end ports]] {get_full_name $port}]] {
    set bterm [$block findBTerm $port]
    if {[$bterm getNet] eq "NULL"} continue
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] == 0} continue
    set buffer [[lindex $iterms 0] getInst]
    set pin_y [ord::dbu_to_microns [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]]
    set name ${end}_repeater_[regsub -all {[][]} $port _]
    set kept [list [$bterm getNet]]
    if {[$bterm getIoType] eq "INPUT"} {
      set net [get_nets -of_objects [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == output"]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] == 0} continue
      insert_buffer -buffer_cell $repeater_input_cell -load_pins $loads -location [list $middle_x $pin_y] \
        -buffer_name $name -net_name ${name}_net
      lappend kept [$block findNet [get_full_name $net]]
    } else {
      set load [get_pins [$buffer getName]/A]
      insert_buffer -buffer_cell $repeater_output_cell -load_pins $load -location [list $middle_x $pin_y] \
        -buffer_name $name -net_name ${name}_net
      lappend kept [$block findNet [get_full_name [get_nets -of_objects $load]]]
    }
    foreach net $kept {
      $net setDoNotTouch 1
    }
    incr count
  }
  puts "$end repeaters: $count inserted, [expr {2 * $count}] channel nets kept from the resizer"
  fix_port_repeaters $end
}

# Fix each of an end's repeaters on the free site of its repeater rows nearest where it stands, and
# block the sites left free. A stage that resizes the repeaters runs this again before it legalizes,
# through place_port_buffers.
proc fix_port_repeaters {end} {
  set block [ord::get_db_block]
  set rows [rows_named [channel_end $end repeater_rows]]
  set repeaters [port_repeaters $end]
  if {[llength $rows] == 0 || [llength $repeaters] == 0} return
  set island [[lindex $rows 0] getBBox]

  # Clear the blockages over the repeater rows.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= [$island xMin] && [$box xMax] <= [$island xMax]} {
      odb::dbBlockage_destroy $blockage
    }
  }

  # Find the free sites of each repeater row around its taps and end caps. Cells that a repair left
  # there unlegalized are moved out by the legalizer.
  set occupied {}
  foreach row $rows {
    set box [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
      if {[string match ${end}_repeater_* [lindex [split [$inst getName] /] end]] || ![$inst isFixed]} continue
      set cell [$inst getBBox]
      if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin] || [$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
    dict set occupied [$row getName] $taken
  }

  # Take the repeaters by name, each to the nearest row and then the nearest site in it.
  set moved 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $repeaters] {
    lassign [$inst getLocation] old_x old_y
    set width [[$inst getMaster] getWidth]
    set placed 0
    foreach row [lsort -command [list apply {{y a b} {expr {abs([[$a getBBox] yMin] - $y) - abs([[$b getBBox] yMin] - $y)}}} $old_y] $rows] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set best {}
      for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $site} {
        set clash 0
        foreach span [dict get $occupied [$row getName]] {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clash 1
            break
          }
        }
        if {$clash} continue
        set distance [expr {abs($x - $old_x)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
          set best [list $x $distance]
        }
      }
      if {$best eq {}} continue
      set x [lindex $best 0]
      if {$x != $old_x || [$box yMin] != $old_y} {
        incr moved
      }
      $inst setPlacementStatus PLACED
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      dict lappend occupied [$row getName] [list $x [expr {$x + $width}]]
      set placed 1
      break
    }
    if {!$placed} {
      error "$end repeaters: no room for [$inst getName] on the repeater rows"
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
  puts "$end repeaters: [llength $repeaters] fixed on [llength $rows] rows, $moved moved, $blocked gaps blocked"
}

# Report an end's repeaters, their places and the slew on the end's wires at each corner
proc report_port_repeaters {end corners} {
  set block [ord::get_db_block]
  set repeaters [port_repeaters $end]
  set loose 0
  set masters {}
  foreach inst $repeaters {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      incr loose
    }
    dict incr masters [[$inst getMaster] getName]
  }
  set rows [rows_named [channel_end $end repeater_rows]]
  if {[llength $rows] > 0} {
    set box [[lindex $rows 0] getBBox]
    puts [format "%s repeaters: %d, %d not fixed, on rows at x %.3f to %.3f um, cells %s" $end [llength $repeaters] $loose \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] $masters]
  }

  # Collect the input pins on the nets of the port buffers and the repeaters.
  set cells $repeaters
  foreach port [get_ports [channel_end $end ports]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      lappend cells [$iterm getInst]
    }
  }
  set names {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend names [[$load getInst] getName]/[[$load getMTerm] getName]
        }
      }
    }
  }
  set inputs [lmap name [lsort -unique $names] {get_pins $name}]
  foreach corner $corners {
    set worst 0.0
    set worst_pin ""
    foreach pin $inputs {
      sta::redirect_string_begin
      report_slews -scenes $corner -digits 1 $pin
      set line [sta::redirect_string_end]
      foreach {- slew} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $line] {
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    puts [format "%s wires %s: worst slew %.1f ps at %s over %d input pins" $end $corner $worst $worst_pin [llength $inputs]]
  }
}
