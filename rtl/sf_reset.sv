// Reset and port enable registers

module sf_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_en,
  input  logic [3:0] slice_init_done,
  output logic       bist_reset_n,
  output logic       func_reset_n,
  output logic       reset_request,
  output logic       ports_enable
);

  // The port registers also see the pins, so that every ready and valid output falls in the
  // cycle after the first edge of a reset or BIST run rather than one cycle later.
  assign reset_request = !rst_n || mbist_en;

  // register the pin, and hold the functional logic in reset during BIST
  always_ff @(posedge clk) begin
    bist_reset_n <= rst_n;
    func_reset_n <= rst_n & ~mbist_en;
  end

  // open the ports only once every slice has swept its ways
  always_ff @(posedge clk) begin
    if (!func_reset_n) begin
      ports_enable <= 1'b0;
    end
    else begin
      ports_enable <= &slice_init_done;
    end
  end

endmodule
