# snoop_filter clock arrivals at the registers, and where the hold buffers stand
#
# Reads SPREAD_DB at one corner (SPREAD_CORNER: slow or fast) with global-route parasitics, and
# prints the clock arrival at every flip-flop's clock pin (late at slow, early at fast), split into
# registers behind a clock gate and free ones, over all and for each unit; then the hold buffers
# (cells named hold*), each chain counted once for every pair of driving and receiving unit. Used for
# the run records; make does not run it.

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)
suppress_message STA 1111
set corner $::env(SPREAD_CORNER)
top_read_libs [list $corner]
read_db $::env(SPREAD_DB)
asap7_parasitics
set ::clock_tree_built 1
read_sdc constraints/snoop_filter_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set block [ord::get_db_block]
set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]

# a register is gated when the first cell above its clock pin, past the tree's buffers, is a clock gate
proc is_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# the unit of an instance: the first one or two levels of its name
proc unit_of {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  set parts [split $name /]
  if {[llength $parts] < 2} {
    return top
  }
  if {[regexp {^u_(snoop_fanout|tracker)$} [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] /]
  }
  return [lindex $parts 0]
}

set arrivals [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set kind [expr {[is_gated $inst] ? "gated" : "free"}]
  set arrival [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/CLK] $property]
  dict lappend arrivals [list all $kind] $arrival
  dict lappend arrivals [list [unit_of [$inst getName]] $kind] $arrival
}

proc summary {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%6d  mean %6.1f  least %6.1f  10%% %6.1f  median %6.1f  90%% %6.1f  most %6.1f" $count \
    [expr {$sum / $count}] [lindex $values 0] [lindex $values [expr {$count / 10}]] \
    [lindex $values [expr {$count / 2}]] [lindex $values [expr {9 * $count / 10}]] [lindex $values end]]
}

puts "clock arrivals at the flip-flops, $corner corner ($property, ps)"
foreach key [lsort [dict keys $arrivals]] {
  puts [format "  %-32s %-5s %s" {*}$key [summary [dict get $arrivals $key]]]
}

# hold buffer chains by the units that they join
set chains [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} continue
  set from [expr {$driver eq "NULL" ? "port" : [unit_of [[$driver getInst] getName]]}]
  set length 1
  set sinks {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set sink [$iterm getInst]
      if {[string match hold* [$sink getName]]} {
        incr length
        lappend pending [[$sink findITerm Y] getNet]
      } elseif {[[$sink getMaster] isBlock]} {
        lappend sinks [[$sink getMaster] getName]
      } else {
        lappend sinks [unit_of [$sink getName]]
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend sinks port
    }
  }
  foreach sink [lsort -unique $sinks] {
    dict incr chains "$from -> $sink" $length
  }
}
puts "hold buffers: $total"
set rows {}
dict for {key count} $chains {
  lappend rows [list $key $count]
}
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 29] {
  puts [format "  %6d  %s" [lindex $row 1] [lindex $row 0]]
}
