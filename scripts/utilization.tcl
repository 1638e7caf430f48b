# sf_slice utilization

set database $::env(SLICE_DB)
if {![file readable $database]} {
  puts "FAIL missing input $database"
  exit 1
}
source flow/sf_slice/settings.tcl
read_db $database
puts "utilization: read $database"

set block [ord::get_db_block]
proc area_of {box} {
  expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}
}

# A fault run takes the core as smaller than it is
set core_scale [expr {[info exists ::env(UTILIZATION_CORE_SCALE)] ? $::env(UTILIZATION_CORE_SCALE) : 1.0}]
set core_area [expr {$core_scale * [area_of [$block getCoreArea]]}]
set die_area [area_of [$block getDieArea]]

# Sum the cells by kind; fill and decap take no share
set areas {logic 0.0 tap 0.0 sram 0.0}
set counts {logic 0 tap 0 sram 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} continue
  if {[$master isBlock]} {
    set kind sram
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind tap
  } else {
    set kind logic
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts $kind
}
set used [tcl::mathop::+ {*}[dict values $areas]]
set final [expr {100.0 * $used / $core_area}]
puts [format "utilization: die %.0f um2, core %.0f um2%s" $die_area $core_area \
  [expr {$core_scale == 1.0 ? "" : [format " (taken at %.2f of its area)" $core_scale]}]]
puts [format "utilization: %d standard cells %.0f um2, %d taps %.0f um2, %d SRAMs %.0f um2" \
  [dict get $counts logic] [dict get $areas logic] [dict get $counts tap] [dict get $areas tap] \
  [dict get $counts sram] [dict get $areas sram]]

# The floorplan records the utilization it was sized for
set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
  puts "FAIL $database has no recorded starting utilization"
  exit 1
}
set start [expr {100.0 * [$property getValue]}]
set target [expr {100.0 * $start_utilization}]

# The start must be the specification's 53% within a point. Cells only grow from placement to
# routing (clock tree, hold buffers, repair), so the final figure may lie 3 points below the start,
# after resizing, and up to 15 above it, the most that routed clean in this kit's notes.
set low [expr {$target - 3.0}]
set high [expr {$target + 15.0}]
set failures 0
foreach {ok text} [list \
  [expr {abs($start - 53.0) <= 1.0 && abs($target - 53.0) < 1e-6}] [format "starting utilization %.1f%% (flow setting %.1f%%), within a point of 53%%" $start $target] \
  [expr {$final >= $low && $final <= $high}] [format "final utilization %.1f%% of cells, taps and SRAMs over the core, window %.0f%% to %.0f%%" $final $low $high]] {
  puts "[expr {$ok ? "pass" : "fail"}]: $text"
  if {!$ok} {
    incr failures
  }
}
set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "%s utilization: start %.1f%%, final %.1f%% (window %.0f%% to %.0f%%) in %s" $verdict $start $final $low $high $database]
exit [expr {$failures == 0 ? 0 : 1}]
