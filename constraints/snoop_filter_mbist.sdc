# snoop_filter memory BIST mode

# fabric clock
create_clock -name clk -period 909 [get_ports clk]

# Hold the clock multiplexer on clk, as memory BIST runs at speed.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in this mode, so the scan inputs of the flip-flops carry no path.
set_case_analysis 0 [get_ports test_scan_en]
# Time the BIST controllers into the SRAMs through the BIST side of the multiplexers.
set_case_analysis 1 [get_ports test_mbist_en]

set idle_clock_port test_clk
set port_clock clk
set core_budget 410
set home_budget 360
set other_budget [expr {0.5 * 909}]
source constraints/snoop_filter_common.sdc
