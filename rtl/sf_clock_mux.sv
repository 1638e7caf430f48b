// Fabric and test clock multiplexer

module sf_clock_mux (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // build the multiplexer from an AO22, since the kit has no mux cell
  INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk),
    .A2 (test_mode_n),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
