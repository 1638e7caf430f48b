# snoop_filter floorplan

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)

top_read_lefs
top_read_libs slow
read_verilog $::env(TOP_DIR)/1_synth.v
link_design snoop_filter
asap7_parasitics
read_sdc constraints/snoop_filter_func.sdc

# Spine arms, the rows' keep-out around macros, and the fill of the unit fences. Arms of 30 and 14 um
# leave about 9,400 um2 of rows for 7,400 um2 of synthesized cells, 80% before scan and repair; arms
# of 50 and 20 um give about 16,000 um2.
set vertical_arm 50.0
set horizontal_arm 20.0
set halo 1.08
set fence_density 0.5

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

# Cell area of a unit's modules in um2, found by instance name.
proc unit_area {prefixes} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach prefix $prefixes {
      if {![$master isBlock] && [string match $prefix/* [$inst getName]]} {
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}

# Size the fences: the core ports at the ends of the vertical arm, the home port, configuration and
# recovery sequencer at the east end of the horizontal arm, and the clock multiplexer, reset and test
# control at its west end. The rows lose a halo to the slices on both sides of an arm.
set north_units {u_core0 u_core1 u_core2 u_core3}
set south_units {u_core4 u_core5 u_core6 u_core7}
set east_units {u_home_port u_config u_recovery}
set west_units {u_clock_mux u_reset u_top_mbist}
set arm_width [expr {$arm_east - $arm_west}]
set arm_height [expr {$arm_north - $arm_south}]
set north_depth [expr {max(12.0, [unit_area $north_units] / (($arm_width - 2 * $halo) * $fence_density))}]
set south_depth [expr {max(12.0, [unit_area $south_units] / (($arm_width - 2 * $halo) * $fence_density))}]
set east_length [expr {max(20.0, [unit_area $east_units] / (($arm_height - 2 * $halo) * $fence_density))}]
set west_length [expr {max(20.0, [unit_area $west_units] / (($arm_height - 2 * $halo) * $fence_density))}]

# Centre each tracker bank in the vertical arm, level with the middle of its slice pair's pins,
# and clear of the core port fences.
set bank_master [[ord::get_db] findMaster fakeregfile_64x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set banks [lsort [instances_of fakeregfile_64x64]]
set bank_x [expr {($arm_west + $arm_east - $bank_width) / 2.0}]
set north_bank_y [expr {min($arm_north + $pin_middle - $bank_height / 2.0, $core_top - $north_depth - 2 * $halo - $bank_height)}]
set south_bank_y [expr {max($arm_south - $pin_middle - $bank_height / 2.0, $core_bottom + $south_depth + 2 * $halo)}]
place_macro -macro_name [lindex $banks 0] -location [list $bank_x $north_bank_y] -orientation R0
place_macro -macro_name [lindex $banks 1] -location [list $bank_x $south_bank_y] -orientation R0

# Put the error log SRAM just west of the east fence, pins facing east into the configuration logic. The
# placer treats a fence as its own core, so no macro may stand inside one.
set log_master [[ord::get_db] findMaster fakeram7_64x28]
set log_width [ord::dbu_to_microns [$log_master getWidth]]
set log_height [ord::dbu_to_microns [$log_master getHeight]]
set log [lindex [instances_of fakeram7_64x28] 0]
set east_inner [expr {$die_width - $east_length}]
place_macro -macro_name $log -location [list [expr {$east_inner - $halo - $log_width}] [expr {($arm_south + $arm_north - $log_height) / 2.0}]] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut the rows under the macros and add taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo

# Fence a unit's cells into a box, in um, by the instance names of its modules.
proc fence {name box prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach prefix $prefixes {
      if {[string match $prefix/* [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "floorplan: fence %s holds %d cells in (%.1f %.1f) (%.1f %.1f) um" $name $members {*}$box]
}

fence north_ports [list $arm_west [expr {$core_top - $north_depth}] $arm_east $core_top] $north_units
fence south_ports [list $arm_west $core_bottom $arm_east [expr {$core_bottom + $south_depth}]] $south_units
fence east_units [list $east_inner $arm_south $die_width $arm_north] $east_units
# The west fence reaches to within 30 um of the vertical arm, so that it keeps the shared logic out of
# the outer arm too. Wires from there run back to the centre on M2, M4 and M6 alone.
set west_reach 30.0
fence west_units [list 0 $arm_south [expr {max($west_length, $arm_west - $west_reach)}] $arm_north] $west_units

# Keep cells out of the strips above and below the log SRAM, which are too narrow to route out of.
set log_box [[$block findInst $log] getBBox]
set keep_out [ord::microns_to_dbu $halo]
foreach {low high} [list [ord::microns_to_dbu [expr {$arm_south + $halo}]] [expr {[$log_box yMin] - $keep_out}] \
                         [expr {[$log_box yMax] + $keep_out}] [ord::microns_to_dbu [expr {$arm_north - $halo}]]] {
  if {$high > $low && $high - $low < [ord::microns_to_dbu 5]} {
    set blockage [odb::dbBlockage_create $block [expr {[$log_box xMin] - $keep_out}] $low [expr {[$log_box xMax] + $keep_out}] $high]
    $blockage setSoft
  }
}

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
