// Command buffer of one slice

module sf_command_buffer
  import sf_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  // command from the slice pins
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_snoop,
  input  logic [7:0]  cmd_snoop_mask,
  input  logic [31:0] cmd_snoop_tag,
  input  logic        cmd_complete,
  input  logic        cmd_grant_unique,
  input  logic [1:0]  cmd_opcode,
  input  logic [2:0]  cmd_requester,
  input  logic [31:0] cmd_tag,
  input  logic [7:0]  cmd_set,
  input  logic [4:0]  cmd_slot,

  // command offered to the cores
  output logic        current_valid,
  output logic [1:0]  current_snoop,
  output logic [7:0]  current_snoop_remaining,
  output logic        current_complete_remaining,
  output logic [31:0] current_snoop_tag,
  output logic        current_grant_unique,
  output logic [1:0]  current_opcode,
  output logic [2:0]  current_requester,
  output logic [31:0] current_tag,
  output logic [7:0]  current_set,
  output logic [4:0]  current_slot,

  // what the cores' snoop registers took this cycle
  input  logic [7:0]  snoop_taken,
  input  logic        complete_taken,

  // results of a finished command
  output logic        credit_valid,
  output logic        release_valid,
  output logic [7:0]  release_set,
  output logic        delivered_valid,
  output logic [4:0]  delivered_slot
);

  // command record fields
  localparam int RECORD_BITS   = 94;
  localparam int SNOOP_LSB     = 0;
  localparam int MASK_LSB      = 2;
  localparam int SNOOP_TAG_LSB = 10;
  localparam int COMPLETE_BIT  = 42;
  localparam int GRANT_BIT     = 43;
  localparam int OPCODE_LSB    = 44;
  localparam int REQUESTER_LSB = 46;
  localparam int TAG_LSB       = 49;
  localparam int SET_LSB       = 81;
  localparam int SLOT_LSB      = 89;
  localparam int DEPTH         = COMMAND_CREDITS;

  logic [RECORD_BITS-1:0] incoming;
  logic [RECORD_BITS-1:0] fifo [DEPTH];
  logic [DEPTH-1:0]       fifo_clk;
  logic [DEPTH-1:0]       fifo_write_entry;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             count;
  logic                   empty;
  logic                   push;
  logic                   pop;
  logic [RECORD_BITS-1:0] current;
  logic [7:0]             snoop_taken_before;
  logic                   complete_taken_before;
  logic [7:0]             snoop_targets;
  logic [7:0]             snoop_left;
  logic                   complete_left;
  logic                   retire;

  // pack the slice's command
  assign incoming[SNOOP_LSB +: 2] = cmd_snoop;
  assign incoming[MASK_LSB +: 8] = cmd_snoop_mask;
  assign incoming[SNOOP_TAG_LSB +: 32] = cmd_snoop_tag;
  assign incoming[COMPLETE_BIT] = cmd_complete;
  assign incoming[GRANT_BIT] = cmd_grant_unique;
  assign incoming[OPCODE_LSB +: 2] = cmd_opcode;
  assign incoming[REQUESTER_LSB +: 3] = cmd_requester;
  assign incoming[TAG_LSB +: 32] = cmd_tag;
  assign incoming[SET_LSB +: 8] = cmd_set;
  assign incoming[SLOT_LSB +: 5] = cmd_slot;

  // an empty buffer is bypassed, so a new command reaches the cores at once
  assign empty = count == 4'd0;
  assign current_valid = ~empty | cmd_valid;
  assign current = empty ? incoming : fifo[read_pointer];

  assign current_snoop = current[SNOOP_LSB +: 2];
  assign current_snoop_tag = current[SNOOP_TAG_LSB +: 32];
  assign current_grant_unique = current[GRANT_BIT];
  assign current_opcode = current[OPCODE_LSB +: 2];
  assign current_requester = current[REQUESTER_LSB +: 3];
  assign current_tag = current[TAG_LSB +: 32];
  assign current_set = current[SET_LSB +: 8];
  assign current_slot = current[SLOT_LSB +: 5];

  // what is left of the head after the earlier cycles' transfers
  assign snoop_targets = (current_snoop != CMD_SNOOP_NONE) ? current[MASK_LSB +: 8] : 8'd0;
  assign current_snoop_remaining = snoop_targets & ~(empty ? 8'd0 : snoop_taken_before);
  assign current_complete_remaining = current[COMPLETE_BIT] & ~(~empty & complete_taken_before);

  // retire once every target has taken its message
  assign snoop_left = current_snoop_remaining & ~snoop_taken;
  assign complete_left = current_complete_remaining & ~complete_taken;
  assign retire = current_valid & (snoop_left == 8'd0) & ~complete_left;

  // keep every command that is not finished in the cycle it arrives
  assign push = cmd_valid & ~(empty & retire);
  assign pop = ~empty & retire;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      snoop_taken_before <= 8'd0;
      complete_taken_before <= 1'b0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
      if (retire | ~current_valid) begin
        snoop_taken_before <= 8'd0;
        complete_taken_before <= 1'b0;
      end
      else begin
        snoop_taken_before <= snoop_targets & ~snoop_left;
        complete_taken_before <= current[COMPLETE_BIT] & ~complete_left;
      end
    end
  end

  // write every arriving command under the write pointer (one finished at once is never read)
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [RECORD_BITS-1:0] stored;

    assign fifo_write_entry[entry] = cmd_valid & (write_pointer == 3'(entry));

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write_entry[entry]),
      .test_enable (test_enable),
      .gated_clk   (fifo_clk[entry])
    );

    always_ff @(posedge fifo_clk[entry]) begin
      stored <= incoming;
    end

    assign fifo[entry] = stored;
  end

  // return the credit, and release the set or tell the tracker
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_valid <= 1'b0;
      release_valid <= 1'b0;
      delivered_valid <= 1'b0;
    end
    else begin
      credit_valid <= retire;
      release_valid <= retire & (current_snoop == CMD_SNOOP_NONE);
      delivered_valid <= retire & (current_snoop != CMD_SNOOP_NONE) & current[COMPLETE_BIT];
    end
  end

  always_ff @(posedge clk) begin
    release_set <= current_set;
    delivered_slot <= current_slot;
  end

endmodule
