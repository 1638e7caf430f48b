# snoop_filter functional mode

# fabric clock
create_clock -name clk -period 909 [get_ports clk]

# Hold the clock multiplexer on clk and the scan and BIST multiplexers in their functional position.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in this mode, so the scan inputs of the flip-flops carry no path.
set_case_analysis 0 [get_ports test_scan_en]
# Memory BIST is off, so the BIST multiplexers in front of the SRAMs pass the functional ports.
set_case_analysis 0 [get_ports test_mbist_en]

set idle_clock_port test_clk
set port_clock clk
set core_budget 410
set home_budget 360
set other_budget [expr {0.5 * 909}]
source constraints/snoop_filter_common.sdc
