# sf_slice derates, drivers and port budgets

set clock [all_clocks]
set period [get_property $clock period]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The way SRAM has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drive and load the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port meets a register inside the slice next to its pin. Half of the period is left to
# the top for its own logic and the spine wire between its register and the slice pin.
set budget [expr {0.5 * $period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival [get_property $clock name]]

# Delay reset and the tied slot phase
set_input_delay {*}$outside -max $budget [get_ports {rst_n slot_phase}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n slot_phase}]

# Delay requests from the crossbar
set_input_delay {*}$outside -max $budget [get_ports {req_valid req_opcode* req_core* req_line*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_opcode* req_core* req_line*}]
set_output_delay {*}$outside -max $budget [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Delay commands to the snoop fan-out and tracker
set_output_delay {*}$outside -max $budget [get_ports cmd_*]
set_output_delay {*}$outside -min 0 [get_ports cmd_*]

# Delay releases and credits from the fan-out and tracker
set_input_delay {*}$outside -max $budget [get_ports {rel_* credit_*}]
set_input_delay {*}$outside -min 0 [get_ports {rel_* credit_*}]

# Delay error reports to and clears from the recovery sequencer
set_output_delay {*}$outside -max $budget [get_ports err_*]
set_output_delay {*}$outside -min 0 [get_ports err_*]
set_input_delay {*}$outside -max $budget [get_ports clr_*]
set_input_delay {*}$outside -min 0 [get_ports clr_*]

# Delay configuration from the horizontal arm
set_input_delay {*}$outside -max $budget [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_output_delay {*}$outside -max $budget [get_ports init_done]
set_output_delay {*}$outside -min 0 [get_ports init_done]

# Delay test control from the west end of the horizontal arm
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in* mbist_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in* mbist_en}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out* mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out* mbist_done mbist_fail}]
