# snoop_filter floorplan

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)

top_read_lefs
top_read_libs slow
read_verilog $::env(TOP_DIR)/1_synth.v
link_design snoop_filter
asap7_parasitics
read_sdc constraints/snoop_filter_func.sdc

# Spine: the vertical arm holds the units and SRAMs of the top, and the horizontal arm is a channel that
# carries the home port's wires east and the clock and test wires west. A 4.8 um gap rounds up to 4.86 um
# on whole row pairs, and the outline's 90,100 um2 at that height leaves 76.5 um for the vertical arm,
# about 16,300 um2 of rows beside the macros for the top's 8,900 um2 of placed cells.
set vertical_arm 76.5
set horizontal_arm 4.8
set halo 1.08

# Size the die from the slice outline and the arms, on whole sites and row pairs.
set slice_master [[ord::get_db] findMaster sf_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set site_width 0.054
set row_pair 0.54
set die_width [format %.3f [expr {ceil((2 * $slice_width + $vertical_arm) / $site_width) * $site_width}]]
set die_height [format %.3f [expr {ceil((2 * $slice_height + $horizontal_arm + 2 * $row_pair) / $row_pair) * $row_pair}]]
puts "floorplan: slice $slice_width x $slice_height um, die $die_width x $die_height um"

# Keep the rows a row pair inside the north and south edges, since pdngen drops the vias of a rail on the
# die edge; the slices stand inside the core with them.
set core_bottom $row_pair
set core_top [expr {$die_height - $row_pair}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 $core_bottom $die_width $core_top] -site asap7sc7p5t
source $asap7_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# names of a master's instances
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# spine arms
set arm_west [expr {$slice_width}]
set arm_east [expr {$die_width - $slice_width}]
set arm_south [expr {$core_bottom + $slice_height}]
set arm_north [expr {$core_top - $slice_height}]

# Place the slices in the corners, each with its pin edge facing the vertical arm. Snapping the pins to
# tracks can push a slice past the core's edge, so step it back by the overhang until it fits.
set die [$block getDieArea]
set core [$block getCoreArea]
set slice_sites [list \
  0 [list 0 $arm_north R0] \
  1 [list $arm_east $arm_north MY] \
  2 [list 0 $core_bottom MX] \
  3 [list $arm_east $core_bottom R180]]
foreach name [lsort [instances_of sf_slice]] {
  regexp {(\d+)$} $name -> index
  lassign [dict get $slice_sites $index] x y orientation
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    [$block findInst $name] setPlacementStatus NONE
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [[$block findInst $name] getBBox]
    set over_x [ord::dbu_to_microns [expr {max(0, [$box xMax] - [$core xMax])}]]
    set over_y [ord::dbu_to_microns [expr {max(0, [$box yMax] - [$core yMax])}]]
    if {$over_x == 0 && $over_y == 0} break
    set x [expr {$x - $over_x}]
    set y [expr {$y - $over_y}]
  }
  if {$attempt == 4 || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]} {
    error "floorplan: $name does not fit on the die"
  }
  puts "floorplan: $name $orientation at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}

# Measure the arms between the placed slices.
foreach name [instances_of sf_slice] {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] == 0} {
    set arm_west [ord::dbu_to_microns [$box xMax]]
  } else {
    set arm_east [ord::dbu_to_microns [$box xMin]]
  }
  if {[$box yMin] < [$die yMax] / 2} {
    set arm_south [ord::dbu_to_microns [$box yMax]]
  } else {
    set arm_north [ord::dbu_to_microns [$box yMin]]
  }
}
puts "floorplan: vertical arm $arm_west to $arm_east um, horizontal arm $arm_south to $arm_north um"

# Find the span of the slice pins along the arm, in master coordinates.
set pin_low 1e9
set pin_high -1e9
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] != "SIGNAL"} continue
  set box [$mterm getBBox]
  set pin_low [expr {min($pin_low, [ord::dbu_to_microns [$box yMin]])}]
  set pin_high [expr {max($pin_high, [ord::dbu_to_microns [$box yMax]])}]
}
set pin_middle [expr {($pin_low + $pin_high) / 2.0}]

# Centre each tracker bank in the vertical arm, level with the middle of its slice pair's pins.
set bank_master [[ord::get_db] findMaster fakeregfile_64x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set banks [lsort [instances_of fakeregfile_64x64]]
set bank_x [expr {($arm_west + $arm_east - $bank_width) / 2.0}]
set north_bank_y [expr {$arm_north + $pin_middle - $bank_height / 2.0}]
set south_bank_y [expr {$arm_south - $pin_middle - $bank_height / 2.0}]
place_macro -macro_name [lindex $banks 0] -location [list $bank_x $north_bank_y] -orientation R0
place_macro -macro_name [lindex $banks 1] -location [list $bank_x $south_bank_y] -orientation R0

# Put the error log SRAM against the arm's east side just north of the channel, pins facing west into
# the arm, between the configuration logic and the home port's wires.
set log_master [[ord::get_db] findMaster fakeram7_64x28]
set log_width [ord::dbu_to_microns [$log_master getWidth]]
set log [lindex [instances_of fakeram7_64x28] 0]
place_macro -macro_name $log -location [list [expr {$arm_east - $halo - $log_width}] [expr {$arm_north + $halo}]] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep rows in the channel only where the vertical arm crosses it, so that it stays a plain channel.
# With rows along it the global placer spread the cells along the strip until the wire length grew
# twelvefold and did not converge. The home port's pins stand at the channel's east end, 165 um from
# the arm, and an outside driver over that wire gave 439 ps of slew at SS. So a short stretch of rows
# at that end is kept for the home port's buffers alone, under a placement blockage that keeps every
# other cell out of it. The clock, reset and test pins at the west end, as far from the arm, get a
# stretch of the same width for theirs.
set home_rows_width 8.1
set arm_low [ord::microns_to_dbu $arm_west]
set arm_high [ord::microns_to_dbu $arm_east]
set home_low [ord::microns_to_dbu [expr {[ord::dbu_to_microns [$die xMax]] - $home_rows_width}]]
set west_high [ord::microns_to_dbu [expr {[ord::dbu_to_microns [$die xMin]] + $home_rows_width}]]
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [ord::microns_to_dbu $arm_south] || [$box yMax] > [ord::microns_to_dbu $arm_north]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set low [expr {int(ceil(double($arm_low) / $site_width)) * $site_width}]
  set sites [expr {($arm_high - $low) / $site_width}]
  odb::dbRow_create $block [$row getName]_arm $site $low [$box yMin] [$row getOrient] HORIZONTAL $sites $site_width
  set low [expr {int(ceil(double($home_low) / $site_width)) * $site_width}]
  set sites [expr {([$die xMax] - $low) / $site_width}]
  odb::dbRow_create $block [$row getName]_home $site $low [$box yMin] [$row getOrient] HORIZONTAL $sites $site_width
  set sites [expr {int(round(double($west_high - [$die xMin]) / $site_width))}]
  odb::dbRow_create $block [$row getName]_west $site [$die xMin] [$box yMin] [$row getOrient] HORIZONTAL $sites $site_width
  odb::dbRow_destroy $row
  incr channel_rows
}
puts "floorplan: $channel_rows channel rows cut to the arm and to $home_rows_width um at each end"
odb::dbBlockage_create $block [expr {int($home_low)}] [expr {int([ord::microns_to_dbu $arm_south])}] [$die xMax] [expr {int([ord::microns_to_dbu $arm_north])}]
odb::dbBlockage_create $block [$die xMin] [expr {int([ord::microns_to_dbu $arm_south])}] [expr {int($west_high)}] [expr {int([ord::microns_to_dbu $arm_north])}]

# The channel wire from a home buffer at its pin to the arm, 165 um, still broke the slew limit at SS
# (476 ps routed). So a second island of rows as wide as the home rows stands at the middle of each
# half of the channel, for one repeater on each wire and nothing else.
add_repeater_rows home $home_rows_width
add_repeater_rows west $home_rows_width

# Cut the rows under the macros and add taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo

# The units are not fenced. The global placer keeps the core ports at the arm's ends by their pins.
# It takes a fence as a core of its own: it put a fence's cells over the tracker banks inside one, and
# whenever the fences converged before the rest of the arm, the rest diverged.

# Report how full the spine's rows are.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "floorplan: spine rows %.0f um2, cells and taps %.0f um2, %.1f%% utilization" $row_area $cell_area [expr {100 * $cell_area / $row_area}]]

write_db $::env(TOP_DIR)/2_floorplan.odb
