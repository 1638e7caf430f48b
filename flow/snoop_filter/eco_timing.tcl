# snoop_filter hold search and ECO check of one mode

source flow/snoop_filter/views.tcl
source flow/common/eco_vt.tcl
source flow/common/eco_hold.tcl
source flow/snoop_filter/eco_swaps.tcl
set_thread_count $::env(THREADS)
set mode $::env(TOP_MODE)
set step $::env(TOP_ECO_STEP)

# The FF Liberty of the platform is a later release than the SS one, with arcs that SS lacks
# on a few XOR and half-adder cells (STA-1111). Both corners are read as the platform ships them.
suppress_message STA 1111
top_read_libs {slow fast}

# Search the routed database with its threshold swaps applied, or check the ECO database, which
# holds them, each on its own extraction
if {$step eq "search"} {
  read_db $::env(TOP_DIR)/6_route.odb
  eco_vt_apply [eco_vt_read $::env(TOP_DIR)/eco_swaps.txt]
  set spef $::env(TOP_DIR)/eco.spef
} else {
  read_db $::env(TOP_DIR)/eco/6_eco.odb
  set spef $::env(TOP_DIR)/eco/6_eco.spef
}
asap7_parasitics

set ::clock_tree_built 1
read_sdc constraints/snoop_filter_$mode.sdc

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1. Hold the
# flip-flops' scan enables instead of the port, as sign-off's timing of the gated registers assumes.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}

foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
top_report_slack eco_$step $mode {slow fast}

# Swap again on the rerouted wires, and keep the database's router patches, which an extraction in
# this session would drop. The full route of the ECO moved the worst setup path of the rebuilt top
# from +5.1 to -3.1 ps at SS.
if {$step eq "swap"} {
  set swaps [top_vt_swaps 5]
  eco_vt_apply $swaps
  top_report_slack eco_swapped $mode {slow fast}
  top_report_threshold_mix
  eco_vt_write $swaps $::env(TOP_DIR)/eco/eco_swaps_rerouted.txt
  write_db $::env(TOP_DIR)/eco/6_eco.odb
  exit
}

# List the endpoints below the hold margin at either corner
set margin $::env(TOP_ECO_HOLD_MARGIN)
set endpoints [eco_hold_endpoints {slow fast} $margin]
file mkdir $::env(TOP_DIR)/eco
eco_hold_write $endpoints $mode $::env(TOP_DIR)/eco/hold_${step}_$mode.txt
puts "hold ECO $mode: [dict size $endpoints] endpoints below $margin ps of hold slack at SS or FF"
report_checks -path_delay min -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# On the ECO database, stop unless setup and hold are met at both corners
if {$step eq "check"} {
  set misses {}
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    if {$setup < 0.0} {
      lappend misses [format "setup %.1f ps at %s" $setup $corner]
    }
    if {$hold < 0.0} {
      lappend misses [format "hold %.1f ps at %s" $hold $corner]
    }
  }

  # Hold each endpoint that took a delay cell to the setup margin
  set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
  set touched 0
  dict for {name figures} [eco_hold_read [glob $::env(TOP_DIR)/eco/hold_search_*.txt]] {
    if {[dict get $figures setup] < $::env(TOP_ECO_DELAY_PS) + $setup_margin} continue
    incr touched
    foreach corner {slow fast} {
      set paths [find_timing_paths -path_delay max -scenes $corner -to [get_pins $name]]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] < $setup_margin} {
        lappend misses [format "setup %.1f ps at %s on %s, below the %s ps margin" \
          [get_property [lindex $paths 0] slack] $corner $name $setup_margin]
      }
    }
  }
  puts "hold ECO check, $mode: setup of the $touched endpoints with a delay cell read against $setup_margin ps"
  if {[llength $misses] > 0} {
    report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1
    utl::error FLW 41 "hold ECO check, $mode: [join $misses {, }]"
  }
  puts "hold ECO check, $mode: setup and hold met at SS and FF"
}
