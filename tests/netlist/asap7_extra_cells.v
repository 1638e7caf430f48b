// ASAP7 cells that Liberty gives no function for

// Clock gate: the enable latch is open while CLK is low, so GCLK never glitches.
`define SF_CLOCK_GATE(name) \
module name (CLK, ENA, SE, GCLK); \
  input CLK; \
  input ENA; \
  input SE; \
  output GCLK; \
  reg enable_latched; \
  always @* if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`define SF_CLOCK_GATES(vt) \
`SF_CLOCK_GATE(ICGx1_ASAP7_75t_``vt) \
`SF_CLOCK_GATE(ICGx2_ASAP7_75t_``vt) \
`SF_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_``vt) \
`SF_CLOCK_GATE(ICGx3_ASAP7_75t_``vt) \
`SF_CLOCK_GATE(ICGx4_ASAP7_75t_``vt) \
`SF_CLOCK_GATE(ICGx4DC_ASAP7_75t_``vt) \
`SF_CLOCK_GATE(ICGx5_ASAP7_75t_``vt) \
`SF_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_``vt) \
`SF_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_``vt) \
`SF_CLOCK_GATE(ICGx8DC_ASAP7_75t_``vt)

`SF_CLOCK_GATES(L)
`SF_CLOCK_GATES(R)
`SF_CLOCK_GATES(SL)

// Physical cells, with no signal pins
module TAPCELL_ASAP7_75t_L;
endmodule

module TAPCELL_ASAP7_75t_R;
endmodule

module TAPCELL_ASAP7_75t_SL;
endmodule
