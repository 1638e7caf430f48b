// Two-entry ingress buffer

module sf_ingress_buffer #(
  parameter int WIDTH   = 64,
  parameter int ENTRIES = 2
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             reset_request,
  input  logic             test_enable,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic             out_valid_next,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic             head_valid;
  logic             tail_valid;
  logic             head_valid_next;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             head_clk;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] tail;
  logic [WIDTH-1:0] head_next;
  logic             room_next;

  // The oldest entry always sits in the head register, so the output has no select
  // behind it.
  assign push = in_valid & in_ready;
  assign pop = out_take & head_valid;
  assign out_valid = head_valid;
  assign out_valid_next = head_valid_next;
  assign out_data = head;

  // move the tail forward on a pop, and fill the first free register
  assign head_load = (pop & tail_valid) | (push & (~head_valid | pop));
  assign head_next = tail_valid ? tail : in_data;
  assign head_valid_next = (head_valid & ~pop) | tail_valid | push;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end
    else begin
      head_valid <= head_valid_next;
    end
  end

  // keep ready registered, so that the port sees no logic behind it
  always_ff @(posedge clk) begin
    if (!reset_n || reset_request) begin
      in_ready <= 1'b0;
    end
    else begin
      in_ready <= enable & room_next;
    end
  end

  // write the head through its own clock gate
  sf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  // A one-entry buffer takes a transfer only while it is empty, so that what it takes
  // reaches the head in the next cycle.
  if (ENTRIES == 1) begin : one_entry
    assign tail_valid = 1'b0;
    assign tail = '0;
    assign room_next = ~head_valid_next;
  end
  else begin : two_entries
    logic tail_valid_next;
    logic tail_load;
    logic tail_clk;

    assign tail_load = push & head_valid & (tail_valid == pop);
    assign tail_valid_next = tail_valid ? (~pop | push) : (head_valid & ~pop & push);
    assign room_next = ~tail_valid_next;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        tail_valid <= 1'b0;
      end
      else begin
        tail_valid <= tail_valid_next;
      end
    end

    // write the tail through its own clock gate
    sf_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_load),
      .test_enable (test_enable),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail <= in_data;
    end
  end

endmodule
