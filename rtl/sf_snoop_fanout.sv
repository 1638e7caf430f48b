// Snoop fan-out

module sf_snoop_fanout
  import sf_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,

  // commands from the slice pins
  input  logic [SLICES-1:0]         cmd_valid,
  input  logic [SLICES-1:0][1:0]    cmd_snoop,
  input  logic [SLICES-1:0][7:0]    cmd_snoop_mask,
  input  logic [SLICES-1:0][31:0]   cmd_snoop_tag,
  input  logic [SLICES-1:0]         cmd_complete,
  input  logic [SLICES-1:0]         cmd_grant_unique,
  input  logic [SLICES-1:0][1:0]    cmd_opcode,
  input  logic [SLICES-1:0][2:0]    cmd_requester,
  input  logic [SLICES-1:0][31:0]   cmd_tag,
  input  logic [SLICES-1:0][7:0]    cmd_set,
  input  logic [SLICES-1:0][4:0]    cmd_slot,

  // credits and releases to the slices, notices to the tracker
  output logic [SLICES-1:0]         credit_valid,
  output logic [SLICES-1:0]         release_valid,
  output logic [SLICES-1:0][7:0]    release_set,
  output logic [SLICES-1:0]         delivered_valid,
  output logic [SLICES-1:0][4:0]    delivered_slot,

  // owed Completes of the two tracker banks
  input  logic [1:0]                complete_valid,
  input  logic [1:0][2:0]           complete_core,
  input  logic [1:0][63:0]          complete_message,
  input  logic [1:0]                complete_parity,
  output logic [1:0]                complete_sent,
  output logic [1:0][1:0]           complete_departed,

  // set invalidation of the recovery sequencer
  input  logic [CORES-1:0]          invalidate_pending,
  input  logic [63:0]               invalidate_message,
  output logic [CORES-1:0]          invalidate_taken,

  // snoop registers of the core ports, with the source of each message
  input  logic [CORES-1:0]          snoop_space,
  output logic [CORES-1:0]          snoop_write,
  output logic [CORES-1:0][63:0]    snoop_message,
  output logic [CORES-1:0][5:0]     snoop_source,
  input  logic [CORES-1:0]          departed_valid,
  input  logic [CORES-1:0][5:0]     departed_source
);

  // sources of each snoop register: slice snoops, slice Completes, tracker banks, recovery.
  // Each Complete carries its source number and a sequence number that tells apart the
  // Completes of one source that can be in flight at once: up to three of a slice, in
  // two bits, and two of a tracker bank, in the lower bit.
  localparam int SOURCES        = 11;
  localparam int SOURCE_SNOOP   = 0;
  localparam int SOURCE_DONE    = 4;
  localparam int SOURCE_TRACKER = 8;
  localparam int SOURCE_RECOVER = 10;

  logic [SLICES-1:0][7:0]           current_snoop_remaining;
  logic [SLICES-1:0][7:0]           current_complete_remaining;
  logic [SLICES-1:0][1:0]           current_sequence;
  logic [SLICES-1:0][1:0]           current_snoop;
  logic [SLICES-1:0][31:0]          current_snoop_tag;
  logic [SLICES-1:0]                current_grant_unique;
  logic [SLICES-1:0][1:0]           current_opcode;
  logic [SLICES-1:0][31:0]          current_tag;
  logic [SLICES-1:0][7:0]           current_set;
  logic [SLICES-1:0][4:0]           current_slot;
  logic [SLICES-1:0][7:0]           slice_snoop_written;
  logic [SLICES-1:0][7:0]           slice_complete_written;
  logic [SLICES-1:0][3:0]           slice_complete_departed;

  logic [SLICES-1:0][63:0]          slice_snoop_message;
  logic [SLICES-1:0][63:0]          slice_complete_message;
  logic [SOURCES-1:0][63:0]         source_message;
  logic [SOURCES-1:0][1:0]          source_sequence;
  logic [CORES-1:0][SOURCES-1:0]    source_request;
  logic [CORES-1:0][SOURCES-1:0]    grant;

  // command buffers
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    sf_command_buffer u_buffer (
      .clk                        (clk),
      .reset_n                    (reset_n),
      .test_enable                (test_enable),
      .cmd_valid                  (cmd_valid[slice]),
      .cmd_snoop                  (cmd_snoop[slice]),
      .cmd_snoop_mask             (cmd_snoop_mask[slice]),
      .cmd_snoop_tag              (cmd_snoop_tag[slice]),
      .cmd_complete               (cmd_complete[slice]),
      .cmd_grant_unique           (cmd_grant_unique[slice]),
      .cmd_opcode                 (cmd_opcode[slice]),
      .cmd_requester              (cmd_requester[slice]),
      .cmd_tag                    (cmd_tag[slice]),
      .cmd_set                    (cmd_set[slice]),
      .cmd_slot                   (cmd_slot[slice]),
      .current_snoop_remaining    (current_snoop_remaining[slice]),
      .current_complete_remaining (current_complete_remaining[slice]),
      .current_sequence           (current_sequence[slice]),
      .current_snoop              (current_snoop[slice]),
      .current_snoop_tag          (current_snoop_tag[slice]),
      .current_grant_unique       (current_grant_unique[slice]),
      .current_opcode             (current_opcode[slice]),
      .current_tag                (current_tag[slice]),
      .current_set                (current_set[slice]),
      .current_slot               (current_slot[slice]),
      .snoop_written              (slice_snoop_written[slice]),
      .complete_written           (slice_complete_written[slice]),
      .complete_departed          (slice_complete_departed[slice]),
      .credit_valid               (credit_valid[slice]),
      .release_valid              (release_valid[slice]),
      .release_set                (release_set[slice]),
      .delivered_valid            (delivered_valid[slice]),
      .delivered_slot             (delivered_slot[slice])
    );

    // build the snoop, whose identifier is the tracker entry (slice * 32 + slot)
    logic [1:0] snoop_type;

    assign snoop_type = (current_snoop[slice] == CMD_SNOOP_SHARE) ? SNP_SHARE : SNP_INVALIDATE;
    assign slice_snoop_message[slice] = {9'd0,
                                         2'(slice),
                                         current_slot[slice],
                                         current_snoop_tag[slice],
                                         current_set[slice],
                                         2'(slice),
                                         4'd0,
                                         snoop_type};

    // build the requester's Complete
    assign slice_complete_message[slice] = {16'd0,
                                            current_tag[slice],
                                            current_set[slice],
                                            2'(slice),
                                            current_opcode[slice],
                                            1'b0,
                                            current_grant_unique[slice],
                                            SNP_COMPLETE};
  end

  assign source_message = {invalidate_message, complete_message, slice_complete_message, slice_snoop_message};
  assign source_sequence = {2'd0, 1'b0, complete_parity[1], 1'b0, complete_parity[0], current_sequence, 8'd0};

  // one arbiter for each core's snoop register
  for (genvar core = 0; core < CORES; core++) begin : g_core
    logic [SOURCES-1:0] wanted;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_request
      assign wanted[SOURCE_SNOOP + slice] = current_snoop_remaining[slice][core];
      assign wanted[SOURCE_DONE + slice] = current_complete_remaining[slice][core];
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank_request
      assign wanted[SOURCE_TRACKER + bank] = complete_valid[bank] & (complete_core[bank] == 3'(core));
    end

    assign wanted[SOURCE_RECOVER] = invalidate_pending[core];
    assign source_request[core] = wanted & {SOURCES{snoop_space[core]}};

    sf_round_robin #(
      .WIDTH (SOURCES)
    ) u_arbiter (
      .clk     (clk),
      .reset_n (reset_n),
      .request (source_request[core]),
      .advance (snoop_write[core]),
      .grant   (grant[core])
    );

    assign snoop_write[core] = |source_request[core];

    logic [63:0] chosen;
    logic [5:0]  chosen_source;

    always_comb begin
      chosen = '0;
      chosen_source = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (grant[core][source]) begin
          chosen = chosen | source_message[source];
          chosen_source = chosen_source | {source_sequence[source], 4'(source)};
        end
      end
    end

    assign snoop_message[core] = chosen;
    assign snoop_source[core] = chosen_source;
  end

  // report what each source wrote
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_taken
    for (genvar core = 0; core < CORES; core++) begin : g_core_taken
      assign slice_snoop_written[slice][core] = grant[core][SOURCE_SNOOP + slice];
      assign slice_complete_written[slice][core] = grant[core][SOURCE_DONE + slice];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_taken
    logic [CORES-1:0] sent_by_core;

    for (genvar core = 0; core < CORES; core++) begin : g_core_taken
      assign sent_by_core[core] = grant[core][SOURCE_TRACKER + bank];
    end

    assign complete_sent[bank] = |sent_by_core;
  end

  // Decode the Completes that left the snoop pins in the previous cycle, by source and
  // sequence number. They end at the sources' registers and never reach an arbiter.
  always_comb begin
    slice_complete_departed = '0;
    complete_departed = '0;
    for (int core = 0; core < CORES; core++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (departed_valid[core] & (departed_source[core][3:0] == 4'(SOURCE_DONE + slice))) begin
          slice_complete_departed[slice][departed_source[core][5:4]] = 1'b1;
        end
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (departed_valid[core] & (departed_source[core][3:0] == 4'(SOURCE_TRACKER + bank))) begin
          complete_departed[bank][departed_source[core][4]] = 1'b1;
        end
      end
    end
  end

  for (genvar core = 0; core < CORES; core++) begin : g_recovery_taken
    assign invalidate_taken[core] = grant[core][SOURCE_RECOVER];
  end

endmodule
