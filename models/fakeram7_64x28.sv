// Behavioural model of fakeram7_64x28

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [0:63];

  string instance_path;

  initial instance_path = $sformatf("%m");

  // force the stuck bit on every read of the faulty word
  function automatic logic [27:0] with_fault(input logic [27:0] word, input logic [5:0] address);
    logic [27:0] result;
    logic [4:0] position;
    result = word;
    position = 5'(sf_fault_pkg::stuck_bit % 28);
    if (sf_fault_pkg::stuck_here("fakeram7_64x28", instance_path, 32'(address))) begin
      result[position] = sf_fault_pkg::stuck_value;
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
