// Tracker payload memory

module sf_sram_tracker (
  input  logic        clk,

  // functional ports
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,

  // memory BIST
  input  logic        bist_active,
  input  logic        bist_read_enable,
  input  logic [5:0]  bist_read_address,
  input  logic        bist_write_enable,
  input  logic [5:0]  bist_write_address,
  input  logic [63:0] bist_write_data
);

  logic        ren;
  logic [5:0]  raddr;
  logic        wen;
  logic [5:0]  waddr;
  logic [63:0] wdata;

  // hand both ports to the BIST controller while it runs
  assign ren = bist_active ? bist_read_enable : read_enable;
  assign raddr = bist_active ? bist_read_address : read_address;
  assign wen = bist_active ? bist_write_enable : write_enable;
  assign waddr = bist_active ? bist_write_address : write_address;
  assign wdata = bist_active ? bist_write_data : write_data;

  // both port clocks come from the one fabric clock
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .ren_in    (ren),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
