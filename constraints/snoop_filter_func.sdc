# snoop_filter functional mode

# fabric clock
create_clock -name clk -period 909 [get_ports clk]

# Hold the clock multiplexer on clk and the scan and BIST multiplexers in their functional position.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in this mode, so the scan inputs of the flip-flops carry no path.
set_case_analysis 0 [get_ports test_scan_en]
# test_mbist_en is left free, although it is 0 in this mode. Its rise clears the ready and valid
# registers at the pins at the same edge as the functional reset register, and this mode is where
# that entry into BIST is timed, at the pin's budget. The BIST multiplexers in front of the SRAMs are
# then timed in both positions. The slices' own functional mode holds their mbist_en at 0, so it is
# held at their pins here too: timed, the pin reached them 71 ps late at SS on a routed top.
set_case_analysis 0 [get_pins {u_slice0/mbist_en u_slice1/mbist_en u_slice2/mbist_en u_slice3/mbist_en}]

set idle_clock_port test_clk
set port_clock clk
set core_budget 410
set home_budget 360
set other_budget [expr {0.5 * 909}]
source constraints/snoop_filter_common.sdc
