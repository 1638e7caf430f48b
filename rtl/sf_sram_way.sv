// Way SRAM with its BIST multiplexer

module sf_sram_way
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  bist_reset,

  // functional port
  input  logic                  chip_enable,
  input  logic                  write_enable,
  input  logic [SET_BITS-1:0]   address,
  input  logic [ENTRY_BITS-1:0] write_data,
  output logic [ENTRY_BITS-1:0] read_data,

  // memory BIST
  input  logic                  bist_active,
  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic [SET_BITS-1:0]   bist_set,
  input  logic                  bist_data,
  input  logic                  bist_check,
  output logic                  bist_mismatch
);

  logic                  ram_enable;
  logic                  ram_write;
  logic [SET_BITS-1:0]   ram_address;
  logic [ENTRY_BITS-1:0] ram_data;
  logic                  check_pending;
  logic                  expected;

  // select the BIST controller while it runs
  assign ram_enable = bist_active ? bist_enable : chip_enable;
  assign ram_write = bist_active ? bist_write : write_enable;
  assign ram_address = bist_active ? bist_set : address;
  assign ram_data = bist_active ? {ENTRY_BITS{bist_data}} : write_data;

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (ram_address),
    .we_in   (ram_write),
    .wd_in   (ram_data),
    .clk     (clk),
    .ce_in   (ram_enable)
  );

  // compare the read word with the background one cycle after the read
  always_ff @(posedge clk) begin
    if (bist_reset) begin
      check_pending <= 1'b0;
      expected <= 1'b0;
      bist_mismatch <= 1'b0;
    end else begin
      check_pending <= bist_active && bist_enable && bist_check;
      expected <= bist_data;
      bist_mismatch <= check_pending && (read_data != {ENTRY_BITS{expected}});
    end
  end

endmodule
