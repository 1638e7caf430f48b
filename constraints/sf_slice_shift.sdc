# sf_slice scan shift mode

# Clock scan shift at 100 MHz, on the slice's only clock port
create_clock -name test_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Hold scan shift on and BIST off, so that only the chains are timed at the test clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] sf_slice_ports.sdc]
