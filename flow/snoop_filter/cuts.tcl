# snoop_filter nets across cut lines

source flow/snoop_filter/views.tcl
top_read_lefs
read_db $::env(CUT_DB)
set block [ord::get_db_block]

# unit of a pin: a slice, a unit of the top, or a port
proc unit_of {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "sf_slice"} {
    return [$inst getName]
  }
  if {[regexp {^(u_[a-z_]+[0-9]*)} [$inst getName] -> unit]} {
    return $unit
  }
  return "repeaters"
}

# pin places of each signal net, with their units
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend pins [list $x $y [unit_of $iterm]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] port]
  }
  if {[llength $pins] > 1} {
    lappend nets $pins
  }
}

# Count the nets with pins on both sides of each cut, by the units at the two ends. A cut is x=VALUE
# (a vertical line) or y=VALUE, in um, limited to the span LOW:HIGH along it.
foreach cut $::env(CUT_LINES) {
  regexp {^([xy])=([0-9.]+)(?::([0-9.]+):([0-9.]+))?$} $cut -> axis value low high
  set position [ord::microns_to_dbu $value]
  set index [expr {$axis eq "x" ? 0 : 1}]
  set other [expr {1 - $index}]
  set total 0
  set counts [dict create]
  foreach pins $nets {
    set sorted [lsort -integer -index $index $pins]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    if {[lindex $first $index] >= $position || [lindex $last $index] <= $position} continue
    if {$low ne ""} {
      set along [expr {([lindex $first $other] + [lindex $last $other]) / 2.0}]
      if {$along < [ord::microns_to_dbu $low] || $along > [ord::microns_to_dbu $high]} continue
    }
    incr total
    dict incr counts "[lindex $first 2] - [lindex $last 2]"
  }
  puts "cut $cut: $total nets"
  foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if {$count >= 20} {
      puts [format "  %6d  %s" $count $pair]
    }
  }
}
