# sf_slice memory BIST mode

# Clock the fabric at 1.1 GHz
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold BIST on and scan off, so that only the BIST controller and its SRAM paths switch with the functional clock.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_en]

source [file join [file dirname [info script]] sf_slice_ports.sdc]
