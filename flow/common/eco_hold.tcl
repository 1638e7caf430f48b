# Hold delay cells on a routed database

# Endpoints whose hold slack lies below a margin (ps) at any corner of the session's mode, as a dict
# of pin name to {hold at each corner, worst setup}. Each corner is searched in its own scene, so
# that one corner's figure never stands for the other's. Ports are left out, since a delay cell goes
# on an instance's input pin.
proc eco_hold_endpoints {corners margin} {
  set endpoints {}
  foreach corner $corners {
    set paths [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} continue
      set name [get_full_name $pin]
      if {![dict exists $endpoints $name]} {
        dict set endpoints $name [dict create]
      }
      dict set endpoints $name hold_$corner [get_property $path slack]
    }
  }

  # Fill in the other corner's hold and the setup slack at each pin.
  dict for {name figures} $endpoints {
    set pin [get_pins $name]
    foreach corner $corners {
      if {![dict exists $figures hold_$corner]} {
        set paths [find_timing_paths -path_delay min -scenes $corner -to $pin]
        dict set endpoints $name hold_$corner [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
      }
    }
    set setup 1e6
    foreach corner $corners {
      set paths [find_timing_paths -path_delay max -scenes $corner -to $pin]
      if {[llength $paths]} {
        set setup [expr {min($setup, [get_property [lindex $paths 0] slack])}]
      }
    }
    dict set endpoints $name setup $setup
  }
  return $endpoints
}

# one line an endpoint: pin, mode, hold at SS, hold at FF, worst setup (ps)
proc eco_hold_write {endpoints mode file} {
  set channel [open $file w]
  dict for {name figures} $endpoints {
    puts $channel [format "%s %s %.2f %.2f %.2f" [list $name] $mode [dict get $figures hold_slow] \
      [dict get $figures hold_fast] [dict get $figures setup]]
  }
  close $channel
}

# Merge the lists of every mode into one dict of pin name to {worst hold, worst setup}.
proc eco_hold_read {files} {
  set endpoints {}
  foreach file $files {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[llength $line] != 5} continue
      lassign $line name mode slow fast setup
      set hold [expr {min($slow, $fast)}]
      if {[dict exists $endpoints $name]} {
        set hold [expr {min($hold, [dict get $endpoints $name hold])}]
        set setup [expr {min($setup, [dict get $endpoints $name setup])}]
      }
      dict set endpoints $name [dict create hold $hold setup $setup]
    }
    close $channel
  }
  return $endpoints
}

# Put a delay cell of the given master in front of each listed load pin, at the pin, and return the
# new instances and the nets whose pins changed.
proc eco_hold_insert {pins master} {
  set added {}
  set nets {}
  foreach name $pins {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    lappend nets [[$iterm getNet] getName]
    set box [[$iterm getInst] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]

    # insert_buffer appends a number to the names given.
    set cell [insert_buffer -buffer_cell $master -load_pins $pin -location [list $x $y] \
      -buffer_name eco_hold -net_name eco_hold_net]
    if {$cell eq "" || $cell eq "NULL"} {
      utl::error FLW 40 "hold ECO: no delay cell was inserted at $name"
    }
    set inst [sta::sta_to_db_inst $cell]
    lappend added $inst
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT"} {
        lappend nets [[$output getNet] getName]
      }
    }
  }
  return [list $added [lsort -unique $nets]]
}

# Legalize the new cells alone: every other instance is locked for the placer and then put back on
# its own status.
proc eco_hold_place {added} {
  set block [ord::get_db_block]
  set new {}
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "hold ECO: %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# markers in a detailed route's report
proc eco_count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
