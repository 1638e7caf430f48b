# sf_slice power grid

set build $::env(SLICE_DIR)
source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl
set_thread_count $::env(THREADS)

asap7_read_libs slow $sram_master
read_db $build/2_floorplan.odb
asap7_parasitics

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay M1 and M2 rails, M5 and M6 straps, and pins on the M6 straps for the top's M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Offset the M5 straps so that each SRAM channel holds two pairs clear of the halos. At an offset
# of 0.3 um the channel between ways 2 and 3 held one, and its rows had the worst drop.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.32
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Feed each SRAM's M4 supply pins through M5 straps every 1.08 um over it, joined to the M6 straps.
# Three strap pairs at the core pitch carried each SRAM's 3 mW, with twice the drop at its pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Keep a stripe in the middle of every gap between M6 strap pairs for the top's crossing buses,
# together a third of the M6 tracks over the slice's height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m6 && ![$wire isVia]} {
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}
set straps [lsort -unique -integer -index 0 $straps]
set gaps {}
foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
  set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
  if {$gap > 2 * $m6_strap_spacing * $dbu} {
    lappend gaps [list [lindex $lower 1] [lindex $upper 0]]
  }
}
set track [expr {round(0.064 * $dbu)}]
set die_tracks [expr {[[$block getDieArea] dy] / $track}]
set stripe_tracks [expr {int(ceil($die_tracks * $m6_reserved_fraction / [llength $gaps]))}]
set die [$block getDieArea]
foreach gap $gaps {
  lassign $gap low high
  set middle [expr {($low + $high) / 2}]
  set y0 [expr {($middle - $stripe_tracks * $track / 2 - 16) / $track * $track + 16 - $track / 2}]
  set y1 [expr {$y0 + $stripe_tracks * $track}]
  odb::dbObstruction_create $block $m6 [$die xMin] $y0 [$die xMax] $y1
}
puts "M6 reserved: [llength $gaps] stripes of $stripe_tracks tracks, [expr {[llength $gaps] * $stripe_tracks}] of $die_tracks tracks"

write_db $build/3_pdn.odb
