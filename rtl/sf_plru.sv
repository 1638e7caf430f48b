// Pseudo-LRU state

module sf_plru
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // read at the decode stage
  input  logic                read_valid,
  input  logic [SET_BITS-1:0] read_set,
  output logic [WAYS-1:0]     victim,

  // write at the update stage
  input  logic                write_touch,
  input  logic                write_clear,
  input  logic [SET_BITS-1:0] write_set,
  input  logic [WAYS-1:0]     touch
);

  logic [SETS-1:0][PLRU_BITS-1:0] tree;
  logic [PLRU_BITS-1:0]           read_bits;
  logic [PLRU_BITS-1:0]           touched_bits;
  logic [PLRU_BITS-1:0]           write_bits;
  logic                           write_any;

  // The tree splits the ways in halves, the larger half first. Node bits are
  // numbered in preorder, and a bit of 0 points the victim at the lower half.
  function automatic logic [WAYS-1:0] victim_of(input logic [PLRU_BITS-1:0] bits);
    logic [WAYS-1:0] result;
    int              low;
    int              high;
    int              node;
    int              middle;
    for (int way = 0; way < WAYS; way++) begin
      low = 0;
      high = WAYS;
      node = 0;
      result[way] = 1'b1;
      for (int level = 0; level < WAY_BITS; level++) begin
        if (high - low > 1) begin
          middle = low + (high - low + 1) / 2;
          if (way < middle) begin
            result[way] = result[way] && !bits[node];
            high = middle;
            node = node + 1;
          end else begin
            result[way] = result[way] && bits[node];
            node = node + middle - low;
            low = middle;
          end
        end
      end
    end
    return result;
  endfunction

  // point every node on the touched way's path away from it
  function automatic logic [PLRU_BITS-1:0] touched_of(input logic [PLRU_BITS-1:0] bits, input logic [WAYS-1:0] way_mask);
    logic [PLRU_BITS-1:0] result;
    int                   low;
    int                   high;
    int                   node;
    int                   middle;
    result = bits;
    for (int way = 0; way < WAYS; way++) begin
      low = 0;
      high = WAYS;
      node = 0;
      for (int level = 0; level < WAY_BITS; level++) begin
        if (high - low > 1) begin
          middle = low + (high - low + 1) / 2;
          if (way < middle) begin
            if (way_mask[way]) begin
              result[node] = 1'b1;
            end
            high = middle;
            node = node + 1;
          end else begin
            if (way_mask[way]) begin
              result[node] = 1'b0;
            end
            node = node + middle - low;
            low = middle;
          end
        end
      end
    end
    return result;
  endfunction

  assign victim = victim_of(read_bits);
  assign touched_bits = touched_of(read_bits, touch);

  // read the set of the lookup in flight
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bits <= tree[read_set];
    end
  end

  // write one set, or clear every set in reset
  assign write_any = write_touch || write_clear;
  assign write_bits = (reset || write_clear) ? '0 : touched_bits;

  // Each set has its own clock gate, so that its bits need no load multiplexer.
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic                 set_clk;
    logic [PLRU_BITS-1:0] bits;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (write_any && (write_set == SET_BITS'(set)))),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      bits <= write_bits;
    end

    assign tree[set] = bits;
  end

endmodule
