# sf_slice hand-off read-back

source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl
source flow/sf_slice/slack.tcl
set_thread_count $::env(THREADS)
set views $::env(SLICE_DIR)/views
set mode $::env(SLICE_MODE)
set corners {slow SS typical TT fast FF}

# Read the kit, the way SRAM and the slice's abstract
asap7_read_lefs $sram_master
read_lef $views/sf_slice.lef
set master [[ord::get_db] findMaster sf_slice]
if {$master eq "NULL"} {
  error "handoff: no sf_slice macro in $views/sf_slice.lef"
}

# Read every corner's cells and the slice's own models
suppress_message STA 1111
asap7_read_libs [dict keys $corners] $sram_master
dict for {corner name} $corners {
  read_liberty -corner $corner $views/sf_slice_$name.lib
}

# Link the netlist and check that the abstract and each model carry its ports
read_verilog $views/sf_slice.v
link_design sf_slice
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set pins [lsort [lmap term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  $term getName
}]]
if {$pins ne $ports} {
  foreach pin $pins port $ports {
    if {$pin ne $port} break
  }
  error "handoff: the abstract's signal pins differ from the netlist's ports, first at $pin against $port"
}
dict for {corner name} $corners {
  set model [lsort [lmap pin [get_lib_pins sf_slice_$name/sf_slice/*] {
    if {[$pin is_bus] || [get_name $pin] in {VDD VSS}} continue
    get_name $pin
  }]]
  if {$model ne $ports} {
    foreach pin $model port $ports {
      if {$pin ne $port} break
    }
    error "handoff: the ports of sf_slice_$name.lib differ from the netlist's, first at $pin against $port"
  }
}
puts "handoff: abstract, netlist and models carry [llength $ports] signal ports"

# Read each corner's parasitics and then the mode's constraints, as sign-off does, so that the port
# budgets count from the register nearest the extracted clock's mean arrival. A warning here fails
# the read-back.
puts "handoff read begin"
dict for {corner name} $corners {
  read_spef -corner $corner $views/sf_slice_$name.spef
}
set ::clock_tree_built 1
read_sdc $views/sf_slice_$mode.sdc
puts "handoff read end"

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1. Hold the
# flip-flops' scan enables instead of the port, as sign-off's timing of the gated registers assumes.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}

report_corner_slack handoff $mode [dict keys $corners]
