# sf_slice floorplan

set build $::env(SLICE_DIR)
source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl
set_thread_count $::env(THREADS)

asap7_read_lefs $sram_master
asap7_read_libs slow $sram_master
read_verilog $build/1_synth.v
link_design sf_slice
asap7_parasitics

# Set the outline and rows
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the way SRAMs, ways 0 to 3 for the north row and 4 to 7 for the south row
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != 8} {
  utl::error FLW 1 "expected 8 way SRAMs, found [llength $srams]"
}
set sram_master_db [[lindex $srams 0 1] getMaster]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]

# Snap to the site in x, and in y to where the SRAM's M4 pins fall on M4 tracks, down for the north
# row and up for the flipped south row. Upright SRAMs need their lower edge on a track multiple,
# flipped ones 0.024 um above it.
proc sram_corner {x y flipped} {
  set site 0.054
  set track 0.048
  set x [expr {round($x / $site) * $site}]
  if {$flipped} {
    set y [expr {ceil(($y - 0.024) / $track - 1e-6) * $track + 0.024}]
  } else {
    set y [expr {floor($y / $track + 1e-6) * $track}]
  }
  return [list [format %.3f $x] [format %.3f $y]]
}

# Place each pair pin edge to pin edge, way A (pins east) west of its channel and way B (pins west)
# east of it. The south row (MX, R180) is the north row (R0, MY) flipped about x, so that the read
# data pins of both rows face the strip between them.
set pair_pitch [expr {2 * $sram_width + $sram_channel + 2 * $sram_halo}]
foreach {row first y_target upright_b mirrored_a flipped} [list \
    north 0 [expr {$core_y1 - $sram_height}] R0 MY 0 \
    south 4 $core_y0 MX R180 1] {
  for {set pair 0} {$pair < 2} {incr pair} {
    set x_a [expr {$core_x0 + $pair * $pair_pitch}]
    set x_b [expr {$x_a + $sram_width + $sram_channel}]
    set way_a [expr {$first + 2 * $pair}]
    set way_b [expr {$way_a + 1}]
    foreach {way x orientation} [list $way_a $x_a $mirrored_a $way_b $x_b $upright_b] {
      set name [lindex $srams $way 0]
      lassign [sram_corner $x $y_target $flipped] x_origin y_origin
      place_inst -name $name -location [list $x_origin $y_origin] -orientation $orientation -status FIRM
      puts "way $way: $name at ($x_origin, $y_origin) $orientation, $row row"
    }
  }
}

# Cut rows under the SRAMs and halos, and tap every row, short ones included
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# Group the east edge pins by the top's block that each interface meets. From south to north in the
# R0 master they are test and the horizontal arm's recovery and configuration, the crossbar at the
# spine centre, clock and reset at mid edge for a balanced tree root, then the fan-out and tracker.
set pin_groups {
  {scan_en scan_in* scan_out* mbist_en mbist_done mbist_fail}
  {err_* clr_* cfg_* init_done}
  {req_*}
  {clk rst_n slot_phase}
  {cmd_*}
  {credit_* rel_*}
}
set placed {}
set groups {}
foreach patterns $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name] && $name ni $placed} {
        lappend names $name
        lappend placed $name
      }
    }
  }
  lappend groups [lsort -dictionary $names]
}
set all_pins [llength [$block getBTerms]]
if {[llength $placed] != $all_pins} {
  utl::error FLW 2 "pin groups hold [llength $placed] of $all_pins pins"
}

# Spread the pins at a whole number of M4 tracks, four empty slots between groups
set track 0.048
set group_gap 4
set slots [expr {$all_pins + $group_gap * ([llength $groups] - 1)}]
set edge_length [expr {$core_y1 - $core_y0 - 4.0}]
set pin_pitch [expr {floor($edge_length / $slots / $track) * $track}]
set y [expr {0.012 + round(($die_height - $slots * $pin_pitch) / 2 / $track) * $track}]
foreach names $groups {
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {$die_width - 0.120}] $y] \
      -pin_size {0.240 0.024}
    set y [expr {$y + $pin_pitch}]
  }
  set y [expr {$y + $group_gap * $pin_pitch}]
}
puts "pins: $all_pins on the east edge at [format %.3f $pin_pitch] um"

# Measure cells, taps and SRAMs over the core, with flip-flops as their scan twins
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive threshold]} {
    set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    set scan_growth [expr {$scan_growth + [master_area $scan] - [master_area $master]}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $scan_growth) / $core_area}]
puts [format "utilization: %.1f%% (cells, taps and SRAMs %.0f um2 with scan %.0f um2 more, core %.0f um2)" \
  [expr {100.0 * $utilization}] $cell_area $scan_growth $core_area]

# Record the starting figure for the floorplan check of later stages
odb::dbDoubleProperty_create $block start_utilization $utilization

write_db $build/2_floorplan.odb
