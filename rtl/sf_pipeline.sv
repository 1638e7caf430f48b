// Lookup stage control

module sf_pipeline
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // address register
  input  logic                  issue_valid,
  input  logic                  issue_clear,
  input  logic [QUEUE_BITS-1:0] issue_index,
  input  logic [SET_BITS-1:0]   issue_set,

  // read-data stage
  output logic                  read_lookup,

  // decode stage
  output logic                  decode_lookup,
  output logic [QUEUE_BITS-1:0] decode_index,
  output logic [SET_BITS-1:0]   decode_set,

  // compare stage
  output logic                  compare_lookup,

  // update stage
  output logic                  update_valid,
  output logic                  update_clear,
  output logic [QUEUE_BITS-1:0] update_index,
  output logic [SET_BITS-1:0]   update_set
);

  logic                  read_valid;
  logic                  read_clear;
  logic [QUEUE_BITS-1:0] read_index;
  logic [SET_BITS-1:0]   read_set;
  logic                  decode_valid;
  logic                  decode_clear;
  logic                  compare_valid;
  logic                  compare_clear;
  logic [QUEUE_BITS-1:0] compare_index;
  logic [SET_BITS-1:0]   compare_set;

  // shift the control of one lookup or clear a stage an edge
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_clear <= 1'b0;
      decode_valid <= 1'b0;
      decode_clear <= 1'b0;
      compare_valid <= 1'b0;
      compare_clear <= 1'b0;
      update_valid <= 1'b0;
      update_clear <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_clear <= issue_clear;
      decode_valid <= read_valid;
      decode_clear <= read_clear;
      compare_valid <= decode_valid;
      compare_clear <= decode_clear;
      update_valid <= compare_valid;
      update_clear <= compare_clear;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= issue_index;
    read_set <= issue_set;
    decode_index <= read_index;
    decode_set <= read_set;
    compare_index <= decode_index;
    compare_set <= decode_set;
    update_index <= compare_index;
    update_set <= compare_set;
  end

  assign read_lookup = read_valid && !read_clear;
  assign decode_lookup = decode_valid && !decode_clear;
  assign compare_lookup = compare_valid && !compare_clear;

endmodule
