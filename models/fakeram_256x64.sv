// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:255];

  string instance_path;

  initial instance_path = $sformatf("%m");

  // force the stuck bit on every read of the faulty word
  function automatic logic [63:0] with_fault(input logic [63:0] word, input logic [7:0] address);
    logic [63:0] result;
    logic [5:0]  fault_bit;
    result = word;
    fault_bit = 6'(sf_fault_pkg::stuck_bit % 64);
    if (sf_fault_pkg::stuck_here("fakeram_256x64", instance_path, 32'(address))) begin
      result[fault_bit] = sf_fault_pkg::stuck_value;
    end
    return result;
  endfunction

  // read the old word, and replace it on a write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= with_fault(memory[addr_in], addr_in);
    end
  end

endmodule
