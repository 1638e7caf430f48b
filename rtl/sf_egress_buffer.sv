// Two-entry egress buffer

module sf_egress_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             reset_request,
  input  logic             test_enable,
  input  logic             in_write,
  input  logic [WIDTH-1:0] in_data,
  output logic             space,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_pointer;
  logic             read_pointer;
  logic             pop;
  logic             write_entry0;
  logic             write_entry1;
  logic             entry0_clk;
  logic             entry1_clk;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;

  assign pop = out_valid & out_ready;
  assign out_data = read_pointer ? entry1 : entry0;

  // count the entries
  always_comb begin
    count_next = count;
    if (in_write & ~pop) begin
      count_next = count + 2'd1;
    end
    else if (pop & ~in_write) begin
      count_next = count - 2'd1;
    end
  end

  // register space and valid, so that a write is taken only while an entry is free
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      space <= 1'b0;
    end
    else begin
      count <= count_next;
      space <= count_next != 2'd2;
      if (in_write) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || reset_request) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= count_next != 2'd0;
    end
  end

  // write the entries through their own clock gates
  assign write_entry0 = in_write & ~write_pointer;
  assign write_entry1 = in_write & write_pointer;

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
