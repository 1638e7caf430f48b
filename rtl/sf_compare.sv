// Tag compare and victim choice

module sf_compare
  import sf_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                capture,

  // decoded ways
  input  logic [WAYS-1:0][FIELD_BITS-1:0]     entry,
  input  logic [WAYS-1:0]                     corrected,
  input  logic [WAYS-1:0]                     uncorrectable,
  input  logic [WAYS-1:0][CHECK_BITS-1:0]     syndrome,

  input  logic [TAG_BITS-1:0]                 lookup_tag,
  input  logic [WAYS-1:0]                     plru_victim,

  // result of the lookup
  output logic                                hit,
  output logic                                allocate,
  output logic [WAYS-1:0]                     target,
  output logic [TAG_BITS-1:0]                 target_tag,
  output logic [CORES-1:0]                    target_sharers,
  output logic [1:0]                          target_state,
  output logic                                error,
  output logic [WAY_BITS-1:0]                 error_way,
  output logic [CHECK_BITS-1:0]               error_syndrome,
  output logic [WAYS-1:0]                     corrected_ways
);

  logic [WAYS-1:0]           valid;
  logic [WAYS-1:0]           match;
  logic [WAYS-1:0]           lowest_match;
  logic [WAYS-1:0]           lowest_invalid;
  logic [WAYS-1:0]           lowest_error;
  logic [WAYS-1:0]           choice;
  logic [FIELD_BITS-1:0]     choice_entry;
  logic [WAY_BITS-1:0]       lowest_error_way;
  logic [CHECK_BITS-1:0]     lowest_error_syndrome;
  logic                      result_clk;

  // compare every valid way with the line's tag
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign valid[way] = entry[way][ENTRY_STATE_LSB +: 2] != STATE_INVALID;
    assign match[way] = valid[way] && (entry[way][ENTRY_TAG_LSB +: TAG_BITS] == lookup_tag);
  end

  assign lowest_match = match & (~match + 1'b1);
  assign lowest_invalid = ~valid & (valid + 1'b1);
  assign lowest_error = uncorrectable & (~uncorrectable + 1'b1);

  // hit way, else the lowest invalid way, else the pseudo-LRU victim
  always_comb begin
    if (match != '0) begin
      choice = lowest_match;
    end else if (valid != '1) begin
      choice = lowest_invalid;
    end else begin
      choice = plru_victim;
    end
  end

  always_comb begin
    choice_entry = '0;
    lowest_error_way = '0;
    lowest_error_syndrome = '0;
    for (int way = 0; way < WAYS; way++) begin
      choice_entry = choice_entry | (choice[way] ? entry[way] : '0);
      lowest_error_way = lowest_error_way | (lowest_error[way] ? WAY_BITS'(way) : '0);
      lowest_error_syndrome = lowest_error_syndrome | (lowest_error[way] ? syndrome[way] : '0);
    end
  end

  // register the result for the update stage
  sf_clock_gate u_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    hit <= match != '0;
    allocate <= valid != '1;
    target <= choice;
    target_tag <= choice_entry[ENTRY_TAG_LSB +: TAG_BITS];
    target_sharers <= choice_entry[ENTRY_SHARE_LSB +: CORES];
    target_state <= choice_entry[ENTRY_STATE_LSB +: 2];
    error <= uncorrectable != '0;
    error_way <= lowest_error_way;
    error_syndrome <= lowest_error_syndrome;
    corrected_ways <= corrected;
  end

endmodule
