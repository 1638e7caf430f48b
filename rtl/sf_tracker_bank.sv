// Tracker bank of one slice pair

module sf_tracker_bank
  import sf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_enable,

  // commands of the pair, even slice first
  input  logic [1:0]              cmd_valid,
  input  logic [1:0][1:0]         cmd_snoop,
  input  logic [1:0][7:0]         cmd_snoop_mask,
  input  logic [1:0][31:0]        cmd_snoop_tag,
  input  logic [1:0]              cmd_complete,
  input  logic [1:0]              cmd_grant_unique,
  input  logic [1:0][1:0]         cmd_opcode,
  input  logic [1:0][2:0]         cmd_requester,
  input  logic [1:0][7:0]         cmd_set,
  input  logic [1:0][4:0]         cmd_slot,

  // acknowledgements for this bank
  input  logic [CORES-1:0]        ack_valid,
  input  logic [CORES-1:0][5:0]   ack_index,
  input  logic [CORES-1:0]        ack_dirty,

  // immediate Completes taken by the fan-out
  input  logic [1:0]              delivered_valid,
  input  logic [1:0][4:0]         delivered_slot,

  // owed Complete to the fan-out, written to the requester's port and then taken there
  output logic                    complete_valid,
  output logic [2:0]              complete_core,
  output logic [63:0]             complete_message,
  output logic                    complete_parity,
  input  logic                    complete_sent,
  input  logic [1:0]              complete_departed,

  // RecallNotice to the home port
  output logic                    notice_valid,
  output logic [63:0]             notice_message,
  output logic [5:0]              notice_index,
  input  logic                    notice_taken,
  input  logic                    accepted_valid,
  input  logic [5:0]              accepted_index,

  // set releases and tracker credits of the pair
  output logic [1:0]              release_valid,
  output logic [1:0][7:0]         release_set,
  output logic [1:0]              credit_valid,
  output logic [1:0][4:0]         credit_slot,

  // memory BIST
  input  logic                    bist_active,
  input  logic                    bist_read_enable,
  input  logic [5:0]              bist_read_address,
  input  logic                    bist_write_enable,
  input  logic [5:0]              bist_write_address,
  input  logic [63:0]             bist_write_data,
  output logic [63:0]             bist_read_data
);

  localparam int ENTRIES = 64;
  localparam int HALF = 32;
  localparam int OUTPUT_DEPTH = 3;

  // payload word
  localparam int PAYLOAD_SET_LSB       = 32;
  localparam int PAYLOAD_REQUESTER_LSB = 40;
  localparam int PAYLOAD_OPCODE_LSB    = 43;
  localparam int PAYLOAD_GRANT_BIT     = 45;

  // entry state
  logic [ENTRIES-1:0]           valid;
  logic [ENTRIES-1:0][7:0]      pending;
  logic [ENTRIES-1:0]           dirty;
  logic [ENTRIES-1:0][2:0]      dirty_core;
  logic [ENTRIES-1:0]           owed;
  logic [ENTRIES-1:0]           waiting;
  logic [ENTRIES-1:0]           in_read;
  logic [ENTRIES-1:0][7:0]      entry_set;
  logic [ENTRIES-1:0]           set_clk;

  // events
  logic [1:0]                   open_valid;
  logic [ENTRIES-1:0]           open_entry;
  logic [CORES-1:0]             ack_valid_q;
  logic [CORES-1:0][5:0]        ack_index_q;
  logic [CORES-1:0]             ack_dirty_q;
  logic [CORES-1:0][7:0]        ack_high;
  logic [CORES-1:0][7:0]        ack_dirty_high;
  logic [CORES-1:0][7:0]        ack_low;
  logic [ENTRIES-1:0][7:0]      ack_hit;
  logic [ENTRIES-1:0][7:0]      ack_dirty_hit;
  logic [ENTRIES-1:0]           delivered_entry;
  logic [ENTRIES-1:0]           accepted_entry;
  logic [ENTRIES-1:0]           complete_entry;
  logic [ENTRIES-1:0]           quiet;
  logic [ENTRIES-1:0]           read_candidate;
  logic [ENTRIES-1:0]           read_grant;
  logic [ENTRIES-1:0]           retire_candidate;
  logic [1:0][HALF-1:0]         retire_grant;
  logic [ENTRIES-1:0]           retire_entry;

  // payload memory ports
  logic                         write_half;
  logic                         write_enable;
  logic [5:0]                   write_address;
  logic [63:0]                  write_data;
  logic [63:0]                  read_data;

  // read pipeline: pick, payload read, queue write
  logic                         read_fire;
  logic [ENTRIES-1:0]           after_last;
  logic                         pick_valid;
  logic [5:0]                   pick_index;
  logic                         read_notice;
  logic                         read_complete;
  logic                         read_notice_taken;
  logic                         pick_notice;
  logic                         read_q_valid;
  logic [5:0]                   read_q_index;
  logic                         read_q_notice;
  logic [2:0]                   read_q_core;

  // output queues
  logic [1:0]                   complete_credit;
  logic [1:0]                   notice_credit;
  logic                         complete_room;
  logic                         notice_room;
  logic [OUTPUT_DEPTH-1:0][48:0] complete_queue;
  logic [OUTPUT_DEPTH-1:0][2:0]  complete_queue_core;
  logic [OUTPUT_DEPTH-1:0]       complete_queue_clk;
  logic [1:0]                   complete_write_pointer;
  logic [1:0]                   complete_read_pointer;
  logic [1:0]                   complete_count;
  logic [1:0]                   complete_count_next;
  logic                         complete_push;
  logic                         complete_pop;
  logic [1:0]                   complete_next_pointer;
  logic [48:0]                  complete_head;
  logic [5:0]                   complete_index;
  logic [1:0]                   flight_valid;
  logic [1:0][5:0]              flight_index;
  logic [1:0]                   flight_done;
  logic [OUTPUT_DEPTH-1:0][48:0] notice_queue;
  logic [OUTPUT_DEPTH-1:0]       notice_queue_clk;
  logic [1:0]                   notice_write_pointer;
  logic [1:0]                   notice_read_pointer;
  logic [1:0]                   notice_count;
  logic                         notice_push;
  logic                         notice_pop;
  logic [48:0]                  notice_head;

  // OR every bit into all higher positions
  function automatic logic [HALF-1:0] spread_up(input logic [HALF-1:0] value);
    logic [HALF-1:0] result;
    result = value;
    for (int step = 1; step < HALF; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [ENTRIES-1:0] spread_up_all(input logic [ENTRIES-1:0] value);
    logic [ENTRIES-1:0] result;
    result = value;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // one-hot to index
  function automatic logic [5:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [5:0] result;
    result = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (onehot[entry]) begin
        result = result | 6'(entry);
      end
    end
    return result;
  endfunction

  // open an entry for a command with a snoop (the pair's opposite slot phases keep the writes apart)
  assign open_valid[0] = cmd_valid[0] & (cmd_snoop[0] != CMD_SNOOP_NONE);
  assign open_valid[1] = cmd_valid[1] & (cmd_snoop[1] != CMD_SNOOP_NONE);
  assign write_half = open_valid[1];
  assign write_enable = |open_valid;
  assign write_address = {write_half, cmd_slot[write_half]};

  always_comb begin
    write_data = '0;
    write_data[31:0] = cmd_snoop_tag[write_half];
    write_data[PAYLOAD_SET_LSB +: 8] = cmd_set[write_half];
    write_data[PAYLOAD_REQUESTER_LSB +: 3] = cmd_requester[write_half];
    write_data[PAYLOAD_OPCODE_LSB +: 2] = cmd_opcode[write_half];
    write_data[PAYLOAD_GRANT_BIT] = cmd_grant_unique[write_half];
  end

  // register the acknowledgements
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_valid_q <= '0;
    end
    else begin
      ack_valid_q <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_index_q <= ack_index;
    ack_dirty_q <= ack_dirty;
  end

  // predecode each core's acknowledgement
  for (genvar core = 0; core < CORES; core++) begin : g_ack
    for (genvar group = 0; group < 8; group++) begin : g_group
      assign ack_high[core][group] = ack_valid_q[core] & (ack_index_q[core][5:3] == 3'(group));
      assign ack_dirty_high[core][group] = ack_high[core][group] & ack_dirty_q[core];
      assign ack_low[core][group] = ack_index_q[core][2:0] == 3'(group);
    end
  end

  // entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int HALF_INDEX = entry / HALF;
    localparam int SLOT = entry % HALF;

    assign open_entry[entry] = open_valid[HALF_INDEX] & (cmd_slot[HALF_INDEX] == 5'(SLOT));
    assign delivered_entry[entry] = delivered_valid[HALF_INDEX] & (delivered_slot[HALF_INDEX] == 5'(SLOT));
    assign accepted_entry[entry] = accepted_valid & (accepted_index == 6'(entry));
    assign complete_entry[entry] = (flight_done[0] & (flight_index[0] == 6'(entry)))
                                   | (flight_done[1] & (flight_index[1] == 6'(entry)));
    assign retire_entry[entry] = retire_grant[HALF_INDEX][SLOT];

    for (genvar core = 0; core < CORES; core++) begin : g_core
      assign ack_hit[entry][core] = ack_high[core][entry / 8] & ack_low[core][entry % 8];
      assign ack_dirty_hit[entry][core] = ack_dirty_high[core][entry / 8] & ack_low[core][entry % 8];
    end

    // reset only valid, since every other flag is read through it
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid[entry] <= 1'b0;
      end
      else if (open_entry[entry]) begin
        valid[entry] <= 1'b1;
      end
      else if (retire_entry[entry]) begin
        valid[entry] <= 1'b0;
      end
    end

    // A dirty entry is read first for its RecallNotice, and read again for its owed
    // Complete once the notice is accepted, so that no queued Complete waits on a notice.
    always_ff @(posedge clk) begin
      if (open_entry[entry]) begin
        pending[entry] <= cmd_snoop_mask[HALF_INDEX];
        dirty[entry] <= 1'b0;
        owed[entry] <= ~cmd_complete[HALF_INDEX];
        waiting[entry] <= cmd_complete[HALF_INDEX];
        in_read[entry] <= 1'b0;
      end
      else begin
        pending[entry] <= pending[entry] & ~ack_hit[entry];
        if (|ack_dirty_hit[entry]) begin
          dirty[entry] <= 1'b1;
        end
        else if (accepted_entry[entry]) begin
          dirty[entry] <= 1'b0;
        end
        if (complete_entry[entry]) begin
          owed[entry] <= 1'b0;
        end
        if (delivered_entry[entry]) begin
          waiting[entry] <= 1'b0;
        end
        if (read_grant[entry]) begin
          in_read[entry] <= 1'b1;
        end
        else if (accepted_entry[entry]) begin
          in_read[entry] <= 1'b0;
        end
      end
    end

    // record the core that answered dirty (only a unique owner can, so there is one a lookup)
    logic [2:0] answered_core;

    always_comb begin
      answered_core = '0;
      for (int core = 0; core < CORES; core++) begin
        if (ack_dirty_hit[entry][core]) begin
          answered_core = answered_core | 3'(core);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (|ack_dirty_hit[entry]) begin
        dirty_core[entry] <= answered_core;
      end
    end

    // keep the set in flops, so that a release needs no payload read
    sf_clock_gate u_set_gate (
      .clk         (clk),
      .enable      (open_entry[entry]),
      .test_enable (test_enable),
      .gated_clk   (set_clk[entry])
    );

    logic [7:0] stored_set;

    always_ff @(posedge set_clk[entry]) begin
      stored_set <= cmd_set[HALF_INDEX];
    end

    assign entry_set[entry] = stored_set;

    // read the payload for a RecallNotice, then for an owed Complete
    assign quiet[entry] = valid[entry] & (pending[entry] == 8'd0);
    assign read_candidate[entry] = quiet[entry]
                                   & ~in_read[entry]
                                   & (dirty[entry] ? notice_room : (owed[entry] & complete_room));
    assign retire_candidate[entry] = quiet[entry] & ~owed[entry] & ~dirty[entry] & ~waiting[entry];
  end

  // pick one payload read a cycle, round robin, into the read address register
  logic [ENTRIES-1:0] masked;
  logic [ENTRIES-1:0] masked_first;
  logic [ENTRIES-1:0] plain_first;

  assign masked = read_candidate & after_last;
  assign masked_first = masked & ~(spread_up_all(masked) << 1);
  assign plain_first = read_candidate & ~(spread_up_all(read_candidate) << 1);
  assign read_grant = (|masked) ? masked_first : plain_first;
  assign read_fire = |read_candidate;

  // Round-robin priority starts after the last pick. The mask of the entries above it is a
  // register of its own, equal to (pick_index < entry) for every entry, so that the pick does not
  // begin with 63 compares of the index: the pick into the room flags and the index missed setup by
  // up to 35.7 ps on the global route of the redrawn spine.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      pick_index <= '0;
      after_last <= ~ENTRIES'(1);
    end
    else begin
      pick_valid <= read_fire;
      if (read_fire) begin
        pick_index <= encode(read_grant);
        after_last <= spread_up_all(read_grant) << 1;
      end
    end
  end

  assign read_notice = |(read_grant & dirty);
  assign read_complete = read_fire & ~read_notice;
  assign read_notice_taken = read_fire & read_notice;

  always_ff @(posedge clk) begin
    pick_notice <= read_notice;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_q_valid <= 1'b0;
    end
    else begin
      read_q_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_q_index <= pick_index;
    read_q_notice <= pick_notice;
    read_q_core <= dirty_core[pick_index];
  end

  sf_sram_tracker u_payload (
    .clk                (clk),
    .read_enable        (pick_valid),
    .read_address       (pick_index),
    .read_data          (read_data),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .bist_active        (bist_active),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  assign bist_read_data = read_data;

  // Reserve a queue entry for every pick, so that read data always finds room. The
  // counters follow the pick register. The room flags are registered and leave out this
  // cycle's pops, so that the candidates depend on flops alone.
  logic       pick_complete_read;
  logic       pick_notice_read;
  logic [1:0] complete_reserved;
  logic [1:0] notice_reserved;

  assign pick_complete_read = pick_valid & ~pick_notice;
  assign pick_notice_read = pick_valid & pick_notice;
  assign complete_reserved = complete_credit - 2'(pick_complete_read);
  assign notice_reserved = notice_credit - 2'(pick_notice_read);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_credit <= 2'(OUTPUT_DEPTH);
      notice_credit <= 2'(OUTPUT_DEPTH);
      complete_room <= 1'b0;
      notice_room <= 1'b0;
    end
    else begin
      complete_credit <= complete_reserved + 2'(complete_pop);
      notice_credit <= notice_reserved + 2'(notice_pop);
      complete_room <= complete_reserved > 2'(read_complete);
      notice_room <= notice_reserved > 2'(read_notice_taken);
    end
  end

  // owed Complete queue: grant, opcode, set, tag, entry, with the requester beside them
  assign complete_push = read_q_valid & ~read_q_notice;
  assign complete_head = complete_queue[complete_read_pointer];

  for (genvar slot = 0; slot < OUTPUT_DEPTH; slot++) begin : g_complete_slot
    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (complete_push & (complete_write_pointer == 2'(slot))),
      .test_enable (test_enable),
      .gated_clk   (complete_queue_clk[slot])
    );

    logic [48:0] stored;
    logic [2:0]  stored_core;

    assign complete_queue[slot] = stored;
    assign complete_queue_core[slot] = stored_core;

    always_ff @(posedge complete_queue_clk[slot]) begin
      stored <= {read_data[PAYLOAD_GRANT_BIT],
                 read_data[PAYLOAD_OPCODE_LSB +: 2],
                 read_data[PAYLOAD_SET_LSB +: 8],
                 read_data[31:0],
                 read_q_index};
      stored_core <= read_data[PAYLOAD_REQUESTER_LSB +: 3];
    end
  end

  // The arbiters' result arrives late and from every core, so it only withdraws the
  // offer. The queue pops, and the next Complete is offered, from its registered copy a
  // cycle later, so a bank sends at most one owed Complete every second cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_pop <= 1'b0;
    end
    else begin
      complete_pop <= complete_sent;
    end
  end

  assign complete_count_next = complete_count + 2'(complete_push) - 2'(complete_pop);
  assign complete_next_pointer = (complete_read_pointer == 2'(OUTPUT_DEPTH - 1)) ? 2'd0 : complete_read_pointer + 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_write_pointer <= 2'd0;
      complete_read_pointer <= 2'd0;
      complete_count <= 2'd0;
    end
    else begin
      if (complete_push) begin
        complete_write_pointer <= (complete_write_pointer == 2'(OUTPUT_DEPTH - 1)) ? 2'd0 : complete_write_pointer + 2'd1;
      end
      if (complete_pop) begin
        complete_read_pointer <= complete_next_pointer;
      end
      complete_count <= complete_count_next;
    end
  end

  // Keep the head's requester, which every arbiter decodes, in its own register.
  always_ff @(posedge clk) begin
    if (complete_pop & (complete_count > 2'd1)) begin
      complete_core <= complete_queue_core[complete_next_pointer];
    end
    else if (complete_push & (complete_count == 2'(complete_pop))) begin
      complete_core <= read_data[PAYLOAD_REQUESTER_LSB +: 3];
    end
  end

  assign complete_index = complete_head[5:0];
  assign complete_message = {16'd0,
                             complete_head[37:6],
                             complete_head[45:38],
                             1'(BANK),
                             complete_head[5],
                             complete_head[47:46],
                             1'b0,
                             complete_head[48],
                             SNP_COMPLETE};

  // Keep at most two Completes in flight, in alternate parities, so that the parity
  // of a departure names its entry. The owed flag clears when the Complete has left.
  logic [1:0] flight_left;
  logic [1:0] flight_next;
  logic       parity_next;

  assign flight_done = flight_valid & complete_departed;
  assign flight_left = flight_valid & ~complete_departed;
  assign parity_next = complete_parity ^ complete_pop;
  assign flight_next[0] = (complete_pop & ~complete_parity) | flight_left[0];
  assign flight_next[1] = (complete_pop & complete_parity) | flight_left[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_parity <= 1'b0;
      flight_valid <= 2'b00;
      complete_valid <= 1'b0;
    end
    else begin
      complete_parity <= parity_next;
      flight_valid <= flight_next;
      complete_valid <= ~complete_sent & (complete_count_next != 2'd0) & ~flight_next[parity_next];
    end
  end

  always_ff @(posedge clk) begin
    if (complete_pop) begin
      flight_index[complete_parity] <= complete_index;
    end
  end

  // RecallNotice queue: core, set, tag, entry
  assign notice_push = read_q_valid & read_q_notice;
  assign notice_head = notice_queue[notice_read_pointer];
  assign notice_valid = notice_count != 2'd0;
  assign notice_pop = notice_valid & notice_taken;
  assign notice_index = notice_head[5:0];
  assign notice_message = {11'd0,
                           1'b0,
                           1'b1,
                           notice_head[48:46],
                           notice_head[37:6],
                           notice_head[45:38],
                           1'(BANK),
                           notice_head[5],
                           4'd0,
                           HOME_RECALL_NOTICE};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      notice_write_pointer <= 2'd0;
      notice_read_pointer <= 2'd0;
      notice_count <= 2'd0;
    end
    else begin
      if (notice_push) begin
        notice_write_pointer <= (notice_write_pointer == 2'(OUTPUT_DEPTH - 1)) ? 2'd0 : notice_write_pointer + 2'd1;
      end
      if (notice_pop) begin
        notice_read_pointer <= (notice_read_pointer == 2'(OUTPUT_DEPTH - 1)) ? 2'd0 : notice_read_pointer + 2'd1;
      end
      notice_count <= notice_count + 2'(notice_push) - 2'(notice_pop);
    end
  end

  for (genvar slot = 0; slot < OUTPUT_DEPTH; slot++) begin : g_notice_slot
    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (notice_push & (notice_write_pointer == 2'(slot))),
      .test_enable (test_enable),
      .gated_clk   (notice_queue_clk[slot])
    );

    logic [48:0] stored;

    assign notice_queue[slot] = stored;

    always_ff @(posedge notice_queue_clk[slot]) begin
      stored <= {read_q_core,
                 read_data[PAYLOAD_SET_LSB +: 8],
                 read_data[31:0],
                 read_q_index};
    end
  end

  // retire one finished entry of each slice a cycle
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [HALF-1:0] candidate;
    logic            fire;
    logic [7:0]      chosen_set;
    logic [4:0]      chosen_slot;

    assign candidate = retire_candidate[half * HALF +: HALF];
    assign fire = |candidate;

    // a slice issues at most every other cycle, so a fixed priority never starves an entry here
    assign retire_grant[half] = candidate & ~(spread_up(candidate) << 1);

    always_comb begin
      chosen_set = '0;
      chosen_slot = '0;
      for (int index = 0; index < HALF; index++) begin
        if (retire_grant[half][index]) begin
          chosen_set = chosen_set | entry_set[half * HALF + index];
          chosen_slot = chosen_slot | 5'(index);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        release_valid[half] <= 1'b0;
        credit_valid[half] <= 1'b0;
      end
      else begin
        release_valid[half] <= fire;
        credit_valid[half] <= fire;
      end
    end

    always_ff @(posedge clk) begin
      release_set[half] <= chosen_set;
      credit_slot[half] <= chosen_slot;
    end
  end

endmodule
