# sf_slice constraint, placement and grid checks

source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl
set_thread_count $::env(THREADS)
set mode $::env(SLICE_MODE)

asap7_read_libs slow $sram_master
read_db $::env(SLICE_DB)
asap7_parasitics

set failures 0
proc verdict {ok what} {
  global failures mode
  if {$ok} {
    puts "PASS $mode: $what"
  } else {
    puts "FAIL $mode: $what"
    incr failures
  }
}

# The make target fails on any warning between these two lines.
puts "sdc begin"
read_sdc constraints/sf_slice_$mode.sdc
puts "sdc end"

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, so in shift mode the
# gated registers would read as unclocked here, though sign-off times them. Hold the scan flip-flops'
# enables instead of the port for this check, which leaves the clock gates' test pins free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
  set_case_analysis 1 $enables
  puts "shift: scan enable held on [llength $enables] flip-flops"
}

# every endpoint constrained, every input and output delayed, one clock
verdict [check_setup -verbose] "check_setup finds no unconstrained endpoint, missing delay, loop or clock fault"

# Record the slack at the slow corner with ideal clocks
estimate_parasitics -placement
puts [format "slack $mode: worst %.1f ps, total negative %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

if {$mode eq "func"} {
  verdict [expr {![catch {check_placement -verbose} message]}] "check_placement is clean"

  foreach net {VDD VSS} {
    verdict [expr {![catch {check_power_grid -net $net} message]}] "every $net shape and pin reaches the grid"
  }

  # Hold the SRAMs fixed, inside the core, on the manufacturing grid and apart
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
    verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
      "$name lies inside the core"
    verdict [expr {$x % $grid == 0 && $y % $grid == 0}] "$name is on the manufacturing grid"
    foreach other $boxes {
      lassign $other other_name other_box
      set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] ||
                       [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
      if {!$apart} {
        verdict 0 "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
}

if {$failures > 0} {
  puts "FAIL $mode: $failures checks failed"
  exit 1
}
