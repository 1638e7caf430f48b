# snoop_filter hand-off read-back

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)
set views $::env(TOP_DIR)/views
set mode $::env(TOP_MODE)
set corners {slow SS typical TT fast FF}

# Read the kit, the SRAMs, the slice and the top's own abstract
top_read_lefs
read_lef $views/snoop_filter.lef
set master [[ord::get_db] findMaster snoop_filter]
if {$master eq "NULL"} {
  error "handoff: no snoop_filter macro in $views/snoop_filter.lef"
}

# Check that each supply is pinned on M9 alone and that every metal layer is obstructed
set pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend pins [$term getName]
    continue
  }
  set layers {}
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  if {[dict keys $layers] ne "M9"} {
    error "handoff: [$term getName] is pinned on [dict keys $layers], not on M9 alone"
  }
  puts "handoff: [$term getName] [$term getSigType] on [dict get $layers M9] M9 shapes"
}
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $blocked $layer]} {
    error "handoff: the abstract leaves $layer unobstructed"
  }
}

# Read every corner's cells, the slice's models and the top's own models
suppress_message STA 1111
top_read_libs [dict keys $corners]
dict for {corner name} $corners {
  read_liberty -corner $corner $views/snoop_filter_$name.lib
}

# Link the netlist and check that the abstract and each model carry its ports
read_verilog $views/snoop_filter.v
link_design snoop_filter
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set pins [lsort $pins]
if {$pins ne $ports} {
  foreach pin $pins port $ports {
    if {$pin ne $port} break
  }
  error "handoff: the abstract's signal pins differ from the netlist's ports, first at $pin against $port"
}
dict for {corner name} $corners {
  set model [lsort [lmap pin [get_lib_pins snoop_filter_$name/snoop_filter/*] {
    if {[$pin is_bus] || [get_name $pin] in {VDD VSS}} continue
    get_name $pin
  }]]
  if {$model ne $ports} {
    foreach pin $model port $ports {
      if {$pin ne $port} break
    }
    error "handoff: the ports of snoop_filter_$name.lib differ from the netlist's, first at $pin against $port"
  }
}
puts "handoff: abstract, netlist and models carry [llength $ports] signal ports"

# Read each corner's parasitics and then the mode's constraints. A warning here fails the read-back.
puts "handoff read begin"
dict for {corner name} $corners {
  read_spef -corner $corner $views/snoop_filter_$name.spef
}
read_sdc $views/snoop_filter_$mode.sdc
puts "handoff read end"

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1. Hold the
# flip-flops' scan enables instead of the port, as sign-off's timing of the gated registers assumes.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}

top_report_slack handoff $mode [dict keys $corners]
