# snoop_filter threshold swap search

# The LVT and RVT cells whose worst setup slack at SS, read at their output pins, lies within a
# margin (ps) of a miss, with their SLVT twins. The slice's search walks the points of each failing path; on the top it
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
