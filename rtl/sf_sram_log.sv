// Error log memory

module sf_sram_log (
  input  logic        clk,

  // functional port
  input  logic        enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data,

  // memory BIST
  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_write_enable,
  input  logic [5:0]  bist_address,
  input  logic [27:0] bist_write_data
);

  logic        ce;
  logic        we;
  logic [5:0]  addr;
  logic [27:0] wd;

  // hand the port to the BIST controller while it runs
  assign ce = bist_active ? bist_enable : enable;
  assign we = bist_active ? bist_write_enable : write_enable;
  assign addr = bist_active ? bist_address : address;
  assign wd = bist_active ? bist_write_data : write_data;

  fakeram7_64x28 u_macro (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in (addr),
    .wd_in  (wd),
    .rd_out (read_data)
  );

endmodule
