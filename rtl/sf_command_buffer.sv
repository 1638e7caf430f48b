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

  // command offered to the cores, and the parity of its entry that tags its copies
  output logic        current_valid,
  output logic        current_parity,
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

  // copies written into the cores' snoop egress this cycle
  input  logic [7:0]  snoop_written,
  input  logic        complete_written,

  // copies that crossed the snoop pins in the previous cycle, by entry parity
  input  logic [1:0][7:0] snoop_departed,
  input  logic [1:0]      complete_departed,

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

  logic [RECORD_BITS-1:0]  incoming;
  logic [RECORD_BITS-1:0]  fifo [DEPTH];
  logic [DEPTH-1:0]        fifo_clk;
  logic [DEPTH-1:0]        fifo_write_entry;
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [2:0]              offer_pointer;
  logic                    ahead;
  logic [3:0]              count;
  logic                    offer_stored;
  logic [RECORD_BITS-1:0]  head;
  logic [RECORD_BITS-1:0]  current;
  logic                    head_parity;
  logic [7:0]              head_targets;
  logic                    written_all;
  logic                    advance;
  logic                    retire;
  logic [7:0]              snoop_targets;
  logic [1:0][7:0]         snoop_written_before;
  logic [1:0]              complete_written_before;
  logic [1:0][7:0]         snoop_gone;
  logic [1:0]              complete_gone;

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

  // The entry on offer is the head until every copy of it is written (ahead = 0), and
  // then the entry behind it. Copies of the two are told apart by the entry's parity,
  // so a slice can serve more than one command every two cycles and catch up after
  // losing a cycle to another source at a core.
  assign offer_stored = ahead ? (count > 4'd1) : (count != 4'd0);
  assign current = offer_stored ? fifo[offer_pointer] : incoming;
  assign current_valid = offer_stored | cmd_valid;
  assign current_parity = offer_pointer[0];

  assign current_snoop = current[SNOOP_LSB +: 2];
  assign current_snoop_tag = current[SNOOP_TAG_LSB +: 32];
  assign current_grant_unique = current[GRANT_BIT];
  assign current_opcode = current[OPCODE_LSB +: 2];
  assign current_requester = current[REQUESTER_LSB +: 3];
  assign current_tag = current[TAG_LSB +: 32];
  assign current_set = current[SET_LSB +: 8];
  assign current_slot = current[SLOT_LSB +: 5];

  // what is left to write of the command on offer
  assign snoop_targets = (current_snoop != CMD_SNOOP_NONE) ? current[MASK_LSB +: 8] : 8'd0;
  assign current_snoop_remaining = snoop_targets & ~snoop_written_before[current_parity];
  assign current_complete_remaining = current[COMPLETE_BIT] & ~complete_written_before[current_parity];

  // move the offer on once the command is written, but never more than one entry past the head
  assign written_all = current_valid
                       & ((current_snoop_remaining & ~snoop_written) == 8'd0)
                       & ~(current_complete_remaining & ~complete_written);
  assign advance = written_all & (~ahead | retire);

  // retire the head once every copy it wrote has left its core's snoop port
  assign head = fifo[read_pointer];
  assign head_parity = read_pointer[0];
  assign head_targets = (head[SNOOP_LSB +: 2] != CMD_SNOOP_NONE) ? head[MASK_LSB +: 8] : 8'd0;
  assign retire = ahead
                  & ((head_targets & ~(snoop_gone[head_parity] | snoop_departed[head_parity])) == 8'd0)
                  & (~head[COMPLETE_BIT] | complete_gone[head_parity] | complete_departed[head_parity]);

  // every command is kept until its copies have left, so one written at once is pushed too
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      offer_pointer <= 3'd0;
      ahead <= 1'b0;
      count <= 4'd0;
    end
    else begin
      if (cmd_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (retire) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (advance) begin
        offer_pointer <= offer_pointer + 3'd1;
      end
      ahead <= advance | (ahead & ~retire);
      count <= count + 4'(cmd_valid) - 4'(retire);
    end
  end

  // record the copies written and departed for each parity, and clear the retiring head's
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    logic clear;
    logic offered;

    assign clear = retire & (head_parity == 1'(parity));
    assign offered = current_parity == 1'(parity);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        snoop_written_before[parity] <= 8'd0;
        complete_written_before[parity] <= 1'b0;
        snoop_gone[parity] <= 8'd0;
        complete_gone[parity] <= 1'b0;
      end
      else begin
        snoop_written_before[parity] <= (clear ? 8'd0 : snoop_written_before[parity])
                                        | (offered ? snoop_written : 8'd0);
        complete_written_before[parity] <= (~clear & complete_written_before[parity]) | (offered & complete_written);
        snoop_gone[parity] <= clear ? 8'd0 : (snoop_gone[parity] | snoop_departed[parity]);
        complete_gone[parity] <= ~clear & (complete_gone[parity] | complete_departed[parity]);
      end
    end
  end

  // write every arriving command under the write pointer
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
      release_valid <= retire & (head[SNOOP_LSB +: 2] == CMD_SNOOP_NONE);
      delivered_valid <= retire & (head[SNOOP_LSB +: 2] != CMD_SNOOP_NONE) & head[COMPLETE_BIT];
    end
  end

  always_ff @(posedge clk) begin
    release_set <= head[SET_LSB +: 8];
    delivered_slot <= head[SLOT_LSB +: 5];
  end

endmodule
