// Snoop tracker

module sf_tracker
  import sf_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     test_enable,

  // commands from the slice pins
  input  logic [SLICES-1:0]        cmd_valid,
  input  logic [SLICES-1:0][1:0]   cmd_snoop,
  input  logic [SLICES-1:0][7:0]   cmd_snoop_mask,
  input  logic [SLICES-1:0][31:0]  cmd_snoop_tag,
  input  logic [SLICES-1:0]        cmd_complete,
  input  logic [SLICES-1:0]        cmd_grant_unique,
  input  logic [SLICES-1:0][1:0]   cmd_opcode,
  input  logic [SLICES-1:0][2:0]   cmd_requester,
  input  logic [SLICES-1:0][7:0]   cmd_set,
  input  logic [SLICES-1:0][4:0]   cmd_slot,

  // acknowledgements from the core ports
  input  logic [CORES-1:0]         ack_valid,
  input  logic [CORES-1:0][6:0]    ack_id,
  input  logic [CORES-1:0]         ack_dirty,

  // immediate Completes taken by the fan-out
  input  logic [SLICES-1:0]        delivered_valid,
  input  logic [SLICES-1:0][4:0]   delivered_slot,

  // owed Completes to the fan-out, written to the requester's port and then taken there
  output logic [1:0]               complete_valid,
  output logic [1:0][2:0]          complete_core,
  output logic [1:0][63:0]         complete_message,
  output logic [1:0]               complete_parity,
  input  logic [1:0]               complete_sent,
  input  logic [1:0][1:0]          complete_departed,

  // RecallNotices to the home port
  output logic [1:0]               notice_valid,
  output logic [1:0][63:0]         notice_message,
  output logic [1:0][5:0]          notice_index,
  input  logic [1:0]               notice_taken,
  input  logic [1:0]               accepted_valid,
  input  logic [5:0]               accepted_index,

  // set releases and tracker credits
  output logic [SLICES-1:0]        release_valid,
  output logic [SLICES-1:0][7:0]   release_set,
  output logic [SLICES-1:0]        credit_valid,
  output logic [SLICES-1:0][4:0]   credit_slot,

  // memory BIST, shared by both banks
  input  logic                     bist_active,
  input  logic                     bist_read_enable,
  input  logic [5:0]               bist_read_address,
  input  logic                     bist_write_enable,
  input  logic [5:0]               bist_write_address,
  input  logic [63:0]              bist_write_data,
  output logic [1:0][63:0]         bist_read_data
);

  logic [1:0][CORES-1:0]      bank_ack_valid;
  logic [CORES-1:0][5:0]      ack_index;

  // commands, registered once where they enter the tracker
  logic [SLICES-1:0]          cmd_valid_q;
  logic [SLICES-1:0][1:0]     cmd_snoop_q;
  logic [SLICES-1:0][7:0]     cmd_snoop_mask_q;
  logic [SLICES-1:0][31:0]    cmd_snoop_tag_q;
  logic [SLICES-1:0]          cmd_complete_q;
  logic [SLICES-1:0]          cmd_grant_unique_q;
  logic [SLICES-1:0][1:0]     cmd_opcode_q;
  logic [SLICES-1:0][2:0]     cmd_requester_q;
  logic [SLICES-1:0][7:0]     cmd_set_q;
  logic [SLICES-1:0][4:0]     cmd_slot_q;

  // A command opens its entry a cycle after it leaves the slice. The slices' command outputs arrive
  // late in the cycle, and the decode of the slot into the 64 entries' clock-gate enables missed
  // setup by 40.6 ps on the global route of the redrawn spine. The entry is open from the second
  // cycle after the command. The first acknowledgement of its snoop reaches the bank's entries no
  // earlier than the fourth, even from a core that answers in the cycle its snoop appears (behind
  // the fan-out's offer register, the core's snoop register, the response buffer and the bank's
  // acknowledgement register), and so does the first delivered Complete, so the later open
  // overtakes nothing. The fields load every cycle, without a clock gate, whose enable would come
  // from the pins again.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid_q <= '0;
    end
    else begin
      cmd_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_snoop_q <= cmd_snoop;
    cmd_snoop_mask_q <= cmd_snoop_mask;
    cmd_snoop_tag_q <= cmd_snoop_tag;
    cmd_complete_q <= cmd_complete;
    cmd_grant_unique_q <= cmd_grant_unique;
    cmd_opcode_q <= cmd_opcode;
    cmd_requester_q <= cmd_requester;
    cmd_set_q <= cmd_set;
    cmd_slot_q <= cmd_slot;
  end

  // split the acknowledgements by the bank bit of their identifier
  for (genvar core = 0; core < CORES; core++) begin : g_core
    assign bank_ack_valid[0][core] = ack_valid[core] & ~ack_id[core][6];
    assign bank_ack_valid[1][core] = ack_valid[core] & ack_id[core][6];
    assign ack_index[core] = ack_id[core][5:0];
  end

  // bank 0 serves slices 0 and 1, bank 1 slices 2 and 3
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sf_tracker_bank #(
      .BANK (bank)
    ) u_bank (
      .clk                (clk),
      .reset_n            (reset_n),
      .test_enable        (test_enable),
      .cmd_valid          (cmd_valid_q[2 * bank +: 2]),
      .cmd_snoop          (cmd_snoop_q[2 * bank +: 2]),
      .cmd_snoop_mask     (cmd_snoop_mask_q[2 * bank +: 2]),
      .cmd_snoop_tag      (cmd_snoop_tag_q[2 * bank +: 2]),
      .cmd_complete       (cmd_complete_q[2 * bank +: 2]),
      .cmd_grant_unique   (cmd_grant_unique_q[2 * bank +: 2]),
      .cmd_opcode         (cmd_opcode_q[2 * bank +: 2]),
      .cmd_requester      (cmd_requester_q[2 * bank +: 2]),
      .cmd_set            (cmd_set_q[2 * bank +: 2]),
      .cmd_slot           (cmd_slot_q[2 * bank +: 2]),
      .ack_valid          (bank_ack_valid[bank]),
      .ack_index          (ack_index),
      .ack_dirty          (ack_dirty),
      .delivered_valid    (delivered_valid[2 * bank +: 2]),
      .delivered_slot     (delivered_slot[2 * bank +: 2]),
      .complete_valid     (complete_valid[bank]),
      .complete_core      (complete_core[bank]),
      .complete_message   (complete_message[bank]),
      .complete_parity    (complete_parity[bank]),
      .complete_sent      (complete_sent[bank]),
      .complete_departed  (complete_departed[bank]),
      .notice_valid       (notice_valid[bank]),
      .notice_message     (notice_message[bank]),
      .notice_index       (notice_index[bank]),
      .notice_taken       (notice_taken[bank]),
      .accepted_valid     (accepted_valid[bank]),
      .accepted_index     (accepted_index),
      .release_valid      (release_valid[2 * bank +: 2]),
      .release_set        (release_set[2 * bank +: 2]),
      .credit_valid       (credit_valid[2 * bank +: 2]),
      .credit_slot        (credit_slot[2 * bank +: 2]),
      .bist_active        (bist_active),
      .bist_read_enable   (bist_read_enable),
      .bist_read_address  (bist_read_address),
      .bist_write_enable  (bist_write_enable),
      .bist_write_address (bist_write_address),
      .bist_write_data    (bist_write_data),
      .bist_read_data     (bist_read_data[bank])
    );
  end

endmodule
