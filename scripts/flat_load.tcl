# Flat design load for sta

set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set pvt [dict get {slow SS fast FF} $corner]
set views $::env(SLICE_VIEWS)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set started [clock seconds]

# Stop on the first missing input
proc need {path} {
  if {![file readable $path]} {
    puts "FAIL missing input $path"
    exit 1
  }
  return $path
}

proc progress {text} {
  global started level mode corner
  puts [format "%s %s %s (%3d s): %s" $level $mode $corner [expr {[clock seconds] - $started}] $text]
}

# The platform's FF Liberty has arcs on a few cells that its SS Liberty lacks (1111), and timing
# groups on output pins (1212).
suppress_msg 1111 1212

# Read the kit and SRAM views of this corner alone. The SRAMs have a typical view only.
set asap7_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {L R SL} {
  foreach file [list AO_${threshold}VT_${pvt}_nldm_211120.lib.gz INVBUF_${threshold}VT_${pvt}_nldm_220122.lib.gz \
                  OA_${threshold}VT_${pvt}_nldm_211120.lib.gz SIMPLE_${threshold}VT_${pvt}_nldm_211120.lib.gz \
                  SEQ_${threshold}VT_${pvt}_nldm_220123.lib] {
    read_liberty [need $asap7_lib/asap7sc7p5t_$file]
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x28} {
  read_liberty [need $asap7_lib/$macro.lib]
}
progress "kit views read"

# Link the slices as netlists, or as their timing views
if {$level eq "flat"} {
  read_verilog [need $views/sf_slice.v]
} else {
  read_liberty [need $views/sf_slice_$pvt.lib]
}
read_verilog [need $::env(FLAT_TOP_NETLIST)]
link_design snoop_filter
progress "linked snoop_filter, [llength [get_cells -hierarchical *]] instances"

# Read the top's parasitics, then each slice copy's own
read_spef [need $::env(FLAT_TOP_SPEF)]
if {$level eq "flat"} {
  foreach slice $slices {
    read_spef -path $slice [need $views/sf_slice_$pvt.spef]
  }
}
progress "parasitics read"

# Shrink the clock period for a fault run, by rewriting the mode's create_clock
set sdc constraints/snoop_filter_$mode.sdc
need $sdc
if {[info exists ::env(FLAT_PERIOD_PS)] && $::env(FLAT_PERIOD_PS) ne ""} {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regsub {(create_clock -name \S+ -period )\S+} $text "\\1$::env(FLAT_PERIOD_PS)" text] != 1} {
    puts "FAIL no clock period to change in $sdc"
    exit 1
  }
  set sdc $::env(FLAT_WORK)/snoop_filter_${mode}_period.sdc
  set file [open $sdc w]
  puts $file $text
  close $file
  progress "period changed to $::env(FLAT_PERIOD_PS) ps"
}

# The mean insertion delay at the slice's registers, as its flow recorded it with this corner loaded
set record [open [need $views/sf_slice_${pvt}_clock.txt]]
set insertion ""
while {[gets $record line] >= 0} {
  if {[lindex $line 0] eq "insertion_mean_ps"} {
    set insertion [lindex $line 1]
  }
}
close $record
if {$insertion eq ""} {
  puts "FAIL no insertion_mean_ps in $views/sf_slice_${pvt}_clock.txt"
  exit 1
}

set clock_model $::env(FLAT_TOP_CLOCK)
if {$clock_model eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
set master [lindex [all_clocks] 0]
set master_name [get_name $master]

# The slices' own SDC derates their way SRAMs, which have a typical view only, by 10%
if {$level eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1. In shift mode hold
# the flip-flops' scan enables at 1 instead of the port, and the clock gates' at 0, so that the
# clock passes every gate as it does in shift and the scan enable net carries no path.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == SE"]
  if {$level eq "views"} {
    set_case_analysis 1 [get_pins [lmap slice $slices {string cat $slice /scan_en}]]
  }
}

# Until the top has its own clock tree, its registers and SRAMs take the slice's mean insertion
# delay as an ideal latency, which is what its tree will be balanced to. Flat, each slice is clocked
# by a copy of the clock that starts at its clock pin with a sharp edge, as when its views were
# written, and runs through its own tree. A view's registers take the ideal latency, since the
# timer removes the view's own tree delay from its arcs when the clock is ideal. A fault run
# clocks the top's registers later than the slices' mean.
set top_latency $insertion
if {[info exists ::env(FLAT_TOP_LATE_PS)] && $::env(FLAT_TOP_LATE_PS) ne ""} {
  set top_latency [expr {$insertion + $::env(FLAT_TOP_LATE_PS)}]
}
if {$clock_model eq "ideal"} {
  set_clock_latency $top_latency $master
  if {$level eq "flat"} {
    foreach slice $slices {
      set entry [get_pins -of_objects [get_nets $slice/clk]]
      create_generated_clock -name ${master_name}_$slice -source [get_property $master sources] -divide_by 1 $entry
      set_propagated_clock [get_clocks ${master_name}_$slice]
      set_assigned_transition 0 $entry
    }
    # the limits' uncertainty, on the copies too
    set_clock_uncertainty -setup 27 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
  }
  progress [format "top clock ideal at %.1f ps, the slice's mean insertion %.1f ps" $top_latency $insertion]
} else {
  set_propagated_clock [all_clocks]
  progress "clocks propagated"
}
progress "constraints read from $sdc"

# slice pins by direction, for paths across the boundary
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set name [get_full_name $pin]
    if {[regexp {/(clk|VDD|VSS)$} $name]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend slice_inputs $pin
    } else {
      lappend slice_outputs $pin
    }
  }
}
