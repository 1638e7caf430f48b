# sf_slice boundary characterization

# Time every boundary pin of the loaded design (the routed slice, or a wrapper around its view)
# over a grid of clock slews, data slews and output loads, and write one CSV row a point. Inputs
# are launched and outputs captured at the clock port with no external delay, so an input's setup
# and hold requirements and an output's clock-to-output times follow from the slacks. The reduced
# parasitics of an output net keep the load that they were built with, so reload is run after each
# new load (for the routed slice, reading its SPEF again).
proc characterize_boundary {file clock_slews data_slews loads reload} {
  set period [get_property [get_clocks clk] period]
  set clock_port [get_ports clk]
  set inputs [delete_from_list [all_inputs] $clock_port]
  set outputs [all_outputs]
  set_input_delay 0 -clock clk $inputs
  set_output_delay 0 -clock clk $outputs
  set_input_transition 5 $inputs
  set_load [lindex $loads 0] $outputs
  uplevel #0 $reload

  set csv [open $file w]
  puts $csv "kind,pin,clock_slew,index,max_rise,max_fall,min_rise,min_fall"

  # setup and hold requirement of each input
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach data_slew $data_slews {
      puts "characterize: clock slew $clock_slew ps, data slew $data_slew ps"
      set_input_transition $data_slew $inputs
      foreach port $inputs {
        set row [list input [get_full_name $port] $clock_slew $data_slew]
        foreach side {max min} {
          foreach edge {rise fall} {
            set slack [get_property $port slack_${side}_$edge]
            if {abs($slack) > 1e20} {
              lappend row ""
            } elseif {$side eq "max"} {
              lappend row [format %.3f [expr {$period - $slack}]]
            } else {
              lappend row [format %.3f [expr {-$slack}]]
            }
          }
        }
        puts $csv [join $row ,]
      }
    }
  }
  set_input_transition 5 $inputs

  # clock-to-output time of each output, latest and earliest
  foreach load $loads {
    set_load $load $outputs
    uplevel #0 $reload
    foreach clock_slew $clock_slews {
      puts "characterize: clock slew $clock_slew ps, load $load fF"
      set_input_transition $clock_slew $clock_port
      foreach port $outputs {
        set row [list output [get_full_name $port] $clock_slew $load]
        foreach side {max min} {
          foreach edge {rise fall} {
            set slack [get_property $port slack_${side}_$edge]
            if {abs($slack) > 1e20} {
              lappend row ""
            } elseif {$side eq "max"} {
              lappend row [format %.3f [expr {$period - $slack}]]
            } else {
              lappend row [format %.3f $slack]
            }
          }
        }
        puts $csv [join $row ,]
      }
    }
  }
  close $csv
}
