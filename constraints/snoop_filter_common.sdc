# snoop_filter budgets shared by every mode

# uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The tracker and log SRAMs have a typical view only, so they take 10% each way.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# drive and load of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean arrival of the port clock at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# core ports
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay {*}$outside -max $core_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# home port
set home_inputs [get_ports -filter "direction == input" home*]
set home_outputs [get_ports -filter "direction == output" home*]
set_input_delay {*}$outside -max $home_budget $home_inputs
set_input_delay {*}$outside -min 0 $home_inputs
set_output_delay {*}$outside -max $home_budget $home_outputs
set_output_delay {*}$outside -min 0 $home_outputs

# reset and test ports, and the clock port that this mode leaves idle
set other_inputs [get_ports "rst_n test_mode test_scan_en test_scan_in* test_mbist_en $idle_clock_port"]
set other_outputs [get_ports -filter "direction == output" test_*]
set_input_delay {*}$outside -max $other_budget $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max $other_budget $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
