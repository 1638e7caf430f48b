// Request queue

module sf_request_queue
  import sf_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     reset_request,
  input  logic                                     scan_en,
  input  logic                                     accepting,

  // request from the crossbar
  input  logic                                     req_valid,
  output logic                                     req_ready,
  input  logic [1:0]                               req_opcode,
  input  logic [CORE_BITS-1:0]                     req_core,
  input  logic [TAG_BITS+SET_BITS-1:0]          req_line,

  // entry state for the issue logic
  output logic [QUEUE_DEPTH-1:0]                   entry_waiting,
  output logic [QUEUE_DEPTH-1:0]                   entry_fresh,
  output logic [QUEUE_DEPTH-1:0][SET_BITS-1:0]     entry_set,
  output logic [SET_BITS-1:0]                      arrival_set,
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]  entry_older,
  input  logic [QUEUE_DEPTH-1:0]                   issue_grant,

  // end of a lookup
  input  logic                                     finish_valid,
  input  logic                                     finish_retire,
  input  logic [QUEUE_BITS-1:0]                    finish_index,

  // request of the lookup in flight
  input  logic                                     fetch_valid,
  input  logic [QUEUE_BITS-1:0]                    fetch_index,
  output logic [1:0]                               lookup_opcode,
  output logic [CORE_BITS-1:0]                     lookup_core,
  output logic [TAG_BITS-1:0]                      lookup_tag
);

  logic [QUEUE_DEPTH-1:0]                 valid;
  logic [QUEUE_DEPTH-1:0]                 in_flight;
  logic [QUEUE_DEPTH-1:0]                 write_slot;
  logic [QUEUE_DEPTH-1:0]                 written;
  logic [QUEUE_DEPTH-1:0]                 finished;
  logic [QUEUE_DEPTH-1:0]                 retired;
  logic [QUEUE_DEPTH-1:0]                 valid_next;
  logic [QUEUE_DEPTH-1:0]                 free_next;
  logic [QUEUE_DEPTH-1:0][1:0]            entry_opcode;
  logic [QUEUE_DEPTH-1:0][CORE_BITS-1:0]  entry_core;
  logic [QUEUE_DEPTH-1:0][TAG_BITS-1:0]   entry_tag;
  logic [QUEUE_DEPTH-1:0]                 entry_clk;
  logic                                   accept;
  logic                                   fetch_clk;

  assign accept = req_valid && req_ready;
  assign written = accept ? write_slot : '0;

  always_comb begin
    finished = '0;
    finished[finish_index] = finish_valid;
  end

  assign retired = finish_retire ? finished : '0;
  assign valid_next = (valid & ~retired) | written;
  assign free_next = ~valid_next & (valid_next + 1'b1);

  // track entries and offer the lowest free one
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      in_flight <= '0;
      entry_fresh <= '0;
      write_slot <= '0;
    end else begin
      valid <= valid_next;
      in_flight <= (in_flight & ~finished) | issue_grant;
      entry_fresh <= written;
      write_slot <= free_next;
    end
  end

  // drop ready in the first cycle of a reset, so that no request is lost in it
  always_ff @(posedge clk) begin
    if (reset || reset_request) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= accepting && (free_next != '0);
    end
  end

  assign entry_waiting = valid & ~in_flight;

  // write the free entry from the pins; a free entry may load while idle
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_slot[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [1:0]            opcode;
    logic [CORE_BITS-1:0]  core;
    logic [TAG_BITS-1:0]   tag;
    logic [SET_BITS-1:0]   set;

    always_ff @(posedge entry_clk[index]) begin
      opcode <= req_opcode;
      core <= req_core;
      tag <= req_line[TAG_BITS+SET_BITS-1:SET_BITS];
      set <= req_line[SET_BITS-1:0];
    end

    assign entry_opcode[index] = opcode;
    assign entry_core[index] = core;
    assign entry_tag[index] = tag;
    assign entry_set[index] = set;
  end

  // keep a copy of the newest set for its busy check
  always_ff @(posedge clk) begin
    arrival_set <= req_line[SET_BITS-1:0];
  end

  // age matrix: a written entry is younger than every other
  for (genvar row = 0; row < QUEUE_DEPTH; row++) begin : g_row
    for (genvar column = 0; column < QUEUE_DEPTH; column++) begin : g_column
      if (row == column) begin : g_self
        assign entry_older[row][column] = 1'b0;
      end else begin : g_pair
        always_ff @(posedge clk) begin
          if (reset) begin
            entry_older[row][column] <= 1'b0;
          end else if (written[row]) begin
            entry_older[row][column] <= 1'b1;
          end else if (written[column]) begin
            entry_older[row][column] <= 1'b0;
          end
        end
      end
    end
  end

  // fetch the request of the lookup in flight
  sf_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    lookup_opcode <= entry_opcode[fetch_index];
    lookup_core <= entry_core[fetch_index];
    lookup_tag <= entry_tag[fetch_index];
  end

endmodule
