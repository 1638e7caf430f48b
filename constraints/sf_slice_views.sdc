# sf_slice timing views

# Clock the fabric at 1.1 GHz
create_clock -name clk -period 909 [get_ports clk]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The way SRAM has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Load the outputs as in every mode. The inputs get no driving cell, since the model would
# count the clock port's driver into every arc and the top times its own drivers.
set_load 5 [all_outputs]
