// Two-entry ingress buffer

module sf_ingress_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;
  logic             pop;
  logic             write_entry0;
  logic             write_entry1;
  logic             entry0_clk;
  logic             entry1_clk;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;

  // transfers on both sides
  assign push = in_valid & in_ready;
  assign pop = out_take & out_valid;
  assign out_valid = count != 2'd0;
  assign out_data = read_pointer ? entry1 : entry0;

  // count the entries
  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end
    else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // keep ready registered, so that the port sees no logic behind it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      count <= count_next;
      in_ready <= enable & (count_next != 2'd2);
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // write the entries through their own clock gates
  assign write_entry0 = push & ~write_pointer;
  assign write_entry1 = push & write_pointer;

  sf_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (write_entry0),
    .test_enable (test_enable),
    .gated_clk   (entry0_clk)
  );

  sf_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (write_entry1),
    .test_enable (test_enable),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= in_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= in_data;
  end

endmodule
