# snoop_filter scan shift mode

# test clock, asynchronous to clk, which this mode does not time
create_clock -name test_clk -period 10000 [get_ports test_clk]

# Select test_clk at the clock multiplexer for every register, SRAM and slice.
set_case_analysis 1 [get_ports test_mode]
# Time the scan chains through the scan inputs of the flip-flops.
set_case_analysis 1 [get_ports test_scan_en]
# Memory BIST is off while shifting.
set_case_analysis 0 [get_ports test_mbist_en]

set idle_clock_port clk
set port_clock test_clk
set core_budget [expr {0.4 * 10000}]
set home_budget [expr {0.4 * 10000}]
set other_budget [expr {0.4 * 10000}]
source constraints/snoop_filter_common.sdc
