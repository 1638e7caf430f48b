# snoop_filter threshold swap on the routed database

source flow/snoop_filter/views.tcl
source flow/common/eco_vt.tcl
set_thread_count $::env(THREADS)

# The FF Liberty of the platform is a later release than the SS one, with arcs that SS lacks
# on a few XOR and half-adder cells (STA-1111). Both corners are read as the platform ships them.
suppress_message STA 1111
top_read_libs {slow fast}
read_db $::env(TOP_DIR)/6_route.odb
asap7_parasitics

# Time the functional mode on the extracted wires. The database is not written, since extraction
# drops the router's patches; the final stage applies the swaps to the routed database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $::env(TOP_DIR)/eco.spef
set ::clock_tree_built 1
read_sdc constraints/snoop_filter_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_DIR)/eco.spef
}
top_report_slack route func {slow fast}

# Swap to SLVT the LVT and RVT cells whose worst setup slack at SS, read at their output pins, lies
# within 5 ps of a miss. The slice's search walks the points of each failing path; on the top it
# stopped twice with a segmentation fault inside get_property on a path point's pin (first pass), so
# the top reads the pins' own slack instead, which needs no path points. Cells of the clock network
# (found by following the clock ports' nets through every cell up to the registers and macros),
# macros and cells without a twin are left alone, as in the slice's search.
proc top_clock_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set pending {}
  foreach port {clk test_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} continue
      if {[dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $cells
}

proc top_vt_swaps {margin} {
  set swaps {}
  set clock_cells [top_clock_cells]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem threshold]} continue
    if {[dict exists $clock_cells [$inst getName]]} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst >= $margin} continue
    dict set swaps [$inst getName] ${stem}SL
  }
  puts "threshold swap search: [dict size $clock_cells] clock-network cells left alone"
  return $swaps
}

set swaps [top_vt_swaps 5]
eco_vt_apply $swaps
top_report_slack swapped func {slow fast}
top_report_threshold_mix
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1
eco_vt_write $swaps $::env(TOP_DIR)/eco_swaps.txt
