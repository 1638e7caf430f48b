# How the top's clock tree tracks from SS to FF: each clock gate's registers against the free registers
# at both corners, the free registers' range, the slices' registers by their views' insertion, and the
# clock path to any pins named in PINS, stage by stage. Reads a tree-stage database with the placement
# estimate, changes nothing, and writes one line a gate to OUT (CSV).
#
#   TOP_DB=build/snoop_filter/5_cts.odb OUT=gates.csv PINS="u_slice0/clk" SLICE_LEF=... SLICE_LIB_SLOW=...
#     SLICE_LIB_FAST=... SLICE_CLOCK_SLOW=... SLICE_CLOCK_FAST=... openroad -no_init -exit scripts/clock_tracking.tcl
#
# An arrival is the mean of early and late, as the boundary skew check takes it.
source flow/snoop_filter/views.tcl
source /opt/signoff/sdc.tcl
set_thread_count 1
suppress_message STA 1111
top_read_libs {slow fast}
read_db $::env(TOP_DB)
asap7_parasitics
set ::clock_tree_built 1
read_sdc constraints/snoop_filter_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "top mean slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]"
set block [ord::get_db_block]
proc arr {pin} {
  set t [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $t clk]} { return {} }
  return [list [sta::time_sta_ui [dict get $t clk slow]] [sta::time_sta_ui [dict get $t clk fast]]]
}
# the clock path to a pin, from the clock multiplexer's output, with each pin's arrivals at SS and FF
proc trace {name} {
  set out {}
  set pin [get_pins $name]
  while 1 {
    set times [arr $pin]
    if {$times eq ""} { error "no clk arrival at [get_full_name $pin]" }
    lassign $times s f
    set cell [get_cells -of_objects $pin]
    lappend out [format "  %-58s %-24s SS %6.1f FF %6.1f" [get_full_name $pin] [get_property $cell ref_name] $s $f]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set dcell [get_cells -of_objects $driver]
    lassign [arr $driver] s f
    lappend out [format "  %-58s %-24s SS %6.1f FF %6.1f" [get_full_name $driver] [get_property $dcell ref_name] $s $f]
    if {[string match u_clock_mux/* [get_full_name $driver]]} break
    set next [get_pins -quiet [get_full_name $dcell]/A]
    if {$next eq ""} { set next [get_pins -quiet [get_full_name $dcell]/CLK] }
    if {$next eq ""} break
    set pin $next
  }
  return [join [lreverse $out] \n]
}

proc gated_registers {gate} {
  set registers {}
  set delays 0
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}
set gated {}
set rows {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set regs [gated_registers $inst]
  if {[llength $regs] == 0} continue
  set s 0; set f 0
  foreach r $regs { dict set gated $r 1; lassign [arr [get_pins $r/CLK]] a b; set s [expr {$s+$a}]; set f [expr {$f+$b}] }
  # delay buffers ahead of the gate
  set n 0
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set d [$net getFirstOutput]
    if {$d eq "NULL"} break
    set di [$d getInst]
    if {![string match *_gate_delay_* [$di getName]]} break
    incr n
    set net [[$di findITerm A] getNet]
  }
  lappend rows [list [$inst getName] [llength $regs] [expr {$s/[llength $regs]}] [expr {$f/[llength $regs]}] $n [[$inst getMaster] getName]]
}
set fs {}; set ff {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  if {[dict exists $gated [$inst getName]]} continue
  lassign [arr [get_pins [$inst getName]/CLK]] a b
  lappend fs $a; lappend ff $b
}
set fsm [expr {[tcl::mathop::+ {*}$fs]/[llength $fs]}]
set ffm [expr {[tcl::mathop::+ {*}$ff]/[llength $ff]}]
puts [format "free registers: %d, SS mean %.1f (%.1f .. %.1f), FF mean %.1f (%.1f .. %.1f)" [llength $fs] $fsm \
  [tcl::mathfunc::min {*}$fs] [tcl::mathfunc::max {*}$fs] $ffm [tcl::mathfunc::min {*}$ff] [tcl::mathfunc::max {*}$ff]]
foreach corner {slow fast} {
  set ins [dict get [top_slice_clock $corner] insertion_mean_ps]
  foreach s {u_slice0 u_slice1 u_slice2 u_slice3} {
    set t [::clock_arrival::at_vertex [lindex [[get_pins $s/clk] vertices] 0] rise]
    set p [sta::time_sta_ui [dict get $t clk $corner]]
    puts [format "slice %s %s: registers %.1f, %+.1f from the free mean" $s $corner [expr {$p+$ins}] [expr {$p+$ins-($corner eq "slow" ? $fsm : $ffm)}]]
  }
}
foreach name [expr {[info exists ::env(PINS)] ? $::env(PINS) : {}}] {
  puts "clock path to $name"
  puts [trace $name]
}
set out [open $::env(OUT) w]
puts $out "gate,registers,ss_mean,ff_mean,ss_offset,ff_offset,delay_buffers,master"
foreach r [lsort -index 0 $rows] {
  lassign $r name n s f d m
  puts $out [format "%s,%d,%.1f,%.1f,%.1f,%.1f,%d,%s" $name $n $s $f [expr {$s-$fsm}] [expr {$f-$ffm}] $d $m]
}
close $out
