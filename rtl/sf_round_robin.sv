// Round-robin arbiter

module sf_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // OR every bit into all higher positions, in log depth
  function automatic logic [WIDTH-1:0] spread_up(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // pick the first request after the last grant, else the first one
  assign masked = request & after_last;
  assign masked_grant = masked & ~(spread_up(masked) << 1);
  assign plain_grant = request & ~(spread_up(request) << 1);
  assign grant = (|masked) ? masked_grant : plain_grant;

  // move the priority past the winner
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_last <= '0;
    end
    else if (advance) begin
      after_last <= spread_up(grant) << 1;
    end
  end

endmodule
