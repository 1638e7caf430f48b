# snoop_filter power grid

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)

top_read_libs slow
read_db $::env(TOP_DIR)/2_floorplan.odb
asap7_parasitics

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps, and the M7 to M9 mesh over the whole die
# M8 and M9 are at the kit's 2 um maximum width, on the centres of the bumps' feed points.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 and V7 cuts 80 nm apart and the V8 cuts 114 nm, as the deck's via spacing needs.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Give each slice its own M7 straps, at the core's 10.8 um pitch, with one VSS and VDD pair
# straddling the slice's vertical centre line. The top-alone IR solve draws each slice's current
# from its M6 supply straps at that line, and with the core's straps 5.3 um away on either side,
# that M6 set most of the worst drop (17.3 mV of 0.7 V).
set slice_width [ord::dbu_to_microns [[[ord::get_db] findMaster sf_slice] getWidth]]
set slice_offset [expr {fmod($slice_width / 2 - (0.544 + 0.096) / 2, 10.8)}]
define_pdn_grid -name slices -macro -cells sf_slice -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset $slice_offset -snap_to_grid
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch {0.08 0.08}

# Feed each SRAM's M4 supply pins through M5 straps every 1.08 um over it, those through M6 straps
# every 2.16 um, and those through M7 straps every 4.32 um joined to the M8 straps, which cross every
# SRAM at their 8 um pitch. (M6 straps alone over a tracker bank met no M7 strap of their net.) The spine's own M5 pitch left two straps of a net over
# an SRAM, the worst drop of the first run, and its M6 pitch of 5.4 um left one strap of a net over
# the 6 um error log, where 17.5 mV of the routed top's 23.4 mV lay between the grid and the SRAM.
define_pdn_grid -name srams -macro -cells {fakeregfile_64x64 fakeram7_64x28} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid srams -layers {M7 M8} -cut_pitch {0.08 0.08}

pdngen
write_db $::env(TOP_DIR)/3_1_pdn.odb
