// Behavioural model of fakeregfile_64x64

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:63];

  string instance_path;

  initial instance_path = $sformatf("%m");

  // force the stuck bit on every read of the faulty word
  function automatic logic [63:0] with_fault(input logic [63:0] word, input logic [5:0] address);
    logic [63:0] result;
    logic [5:0] position;
    result = word;
    position = 6'(sf_fault_pkg::stuck_bit % 64);
    if (sf_fault_pkg::stuck_here("fakeregfile_64x64", instance_path, 32'(address))) begin
      result[position] = sf_fault_pkg::stuck_value;
    end
    return result;
  endfunction

  // replace the bits under the mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read on the read clock, returning the old word when it is written in the same cycle
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= with_fault(memory[raddr_in], raddr_in);
    end
  end

endmodule
