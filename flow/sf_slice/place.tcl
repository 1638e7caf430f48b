# sf_slice placement repair and legalization

set build $::env(SLICE_DIR)
source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl
set_thread_count $::env(THREADS)

asap7_read_libs slow $sram_master
read_db $build/4_2_stitch.odb
asap7_parasitics
read_sdc constraints/sf_slice_func.sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_placement_padding -global -left $cell_padding -right $cell_padding
estimate_parasitics -placement

# Repair slew, capacitance and fanout. The scan and BIST enables are freed from case analysis
# meanwhile, since repair_design leaves a constant net unbuffered and they switch in other modes.
unset_case_analysis [get_ports {scan_en mbist_en}]
repair_design
set_case_analysis 0 [get_ports {scan_en mbist_en}]

# Legalize, then repair setup at the slow corner with a margin for the next legalization
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 20

# Take SLVT cells with slack to spare back to LVT, which has the same footprint, to keep SLVT well
# under a third of the cells. A second repair restores the few that were needed.
set spare 80.0
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master]} continue
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [expr {min($slack, [get_property [get_pins [$iterm getName /]] slack_max])}]
    }
  }
  if {$slack > $spare} {
    lappend candidates $inst [string range $master 0 end-2]L
  }
}
foreach {inst master} $candidates {
  $inst swapMaster [[ord::get_db] findMaster $master]
}
puts "threshold recovery: [expr {[llength $candidates] / 2}] SLVT cells with over $spare ps of slack to LVT"
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 20

# Legalize the repairs, and repair once more what that moved
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 5
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_design_area

# Count the threshold mix of the standard cells, taps left out
set mix {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> threshold] && ![string match TAPCELL* $master]} {
    dict incr mix $threshold
  }
}
set cells [tcl::mathop::+ {*}[dict values $mix]]
puts [format "threshold mix of %d cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $mix L] / $cells}] [expr {100.0 * [dict get $mix R] / $cells}] [expr {100.0 * [dict get $mix SL] / $cells}]]

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1

write_db $build/4_place.odb
