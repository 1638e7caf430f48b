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

  // cores that still need the offered command's snoop or Complete
  output logic [7:0]  current_snoop_remaining,
  output logic [7:0]  current_complete_remaining,

  // command offered to the cores, and the sequence number that tags its Complete
  output logic [1:0]  current_sequence,
  output logic [1:0]  current_snoop,
  output logic [31:0] current_snoop_tag,
  output logic        current_grant_unique,
  output logic [1:0]  current_opcode,
  output logic [31:0] current_tag,
  output logic [7:0]  current_set,
  output logic [4:0]  current_slot,

  // copies written into the cores' snoop egress this cycle
  input  logic [7:0]  snoop_written,
  input  logic [7:0]  complete_written,

  // Completes that crossed the snoop pins in the previous cycle, by sequence number
  input  logic [3:0]  complete_departed,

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

  // Commands pass in order through the queue, the second and first offer registers and
  // the retire record, which together hold every command that has a credit.
  localparam int DEPTH         = COMMAND_CREDITS - 2;

  logic [RECORD_BITS-1:0]  incoming;
  logic [RECORD_BITS-1:0]  queue [DEPTH];
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [2:0]              queue_count;
  logic [2:0]              write_following;
  logic [2:0]              read_following;
  logic                    queue_write;
  logic                    queue_pop;

  // offer registers
  logic                    first_valid;
  logic [RECORD_BITS-1:0]  first;
  logic [7:0]              first_snoop_left;
  logic [7:0]              first_complete_left;
  logic [7:0]              first_snoop_left_next;
  logic [7:0]              first_complete_left_next;
  logic                    first_clear;
  logic                    first_done;
  logic                    first_load;
  logic                    first_clk;
  logic                    first_gate_open;
  logic                    second_gate_open;
  logic [RECORD_BITS-1:0]  first_next;
  logic [1:0]              first_sequence;
  logic                    second_valid;
  logic [RECORD_BITS-1:0]  second;
  logic [7:0]              second_snoop_left;
  logic [7:0]              second_complete_left;
  logic                    second_load;
  logic                    second_filled;
  logic                    second_clk;
  logic [RECORD_BITS-1:0]  second_next;
  logic                    shift;
  logic [RECORD_BITS-1:0]  current;
  logic [7:0]              second_snoop_after;
  logic [7:0]              second_complete_after;

  // retire record: sequence, Complete, snoop, slot, set
  logic                    held_valid;
  logic [1:0]              held_sequence;
  logic                    held_complete;
  logic                    held_snoop;
  logic [4:0]              held_slot;
  logic [7:0]              held_set;
  logic                    retire;
  logic [3:0]              complete_gone;

  // cores that a command needs
  function automatic logic [7:0] snoop_cores(input logic [1:0] snoop, input logic [7:0] mask);
    return (snoop != CMD_SNOOP_NONE) ? mask : 8'd0;
  endfunction

  function automatic logic [7:0] complete_cores(input logic complete, input logic [2:0] requester);
    logic [7:0] result;
    result = '0;
    result[requester] = complete;
    return result;
  endfunction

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

  // Offer the first register until its flags are clear, then the second. An arriving
  // command is registered before it is offered, because the slice's outputs leave too
  // little of the cycle for the arbiters and the long wires to the core ports. Every
  // select is a register or a few gates of registers, and a grant only clears a flag.
  // first_clear is the register of the flags' next value being zero, so that it equals
  // (first_snoop_left == 0) & (first_complete_left == 0) in every cycle without the two 8-bit
  // compares behind it. The fan-out's arbitration into the core ports' snoop registers missed setup
  // by 41.6 ps on the global route of the redrawn spine, about 100 ps of it in those compares.
  assign first_done = first_valid & first_clear;
  assign current = first_done ? second : first;
  assign current_sequence = first_sequence + 2'(first_done);

  assign current_snoop = current[SNOOP_LSB +: 2];
  assign current_snoop_tag = current[SNOOP_TAG_LSB +: 32];
  assign current_grant_unique = current[GRANT_BIT];
  assign current_opcode = current[OPCODE_LSB +: 2];
  assign current_tag = current[TAG_LSB +: 32];
  assign current_set = current[SET_LSB +: 8];
  assign current_slot = current[SLOT_LSB +: 5];

  // The second register's flags are clear unless the first is full, so the arbiters
  // need only the first register's flags, and not the wide select.
  assign current_snoop_remaining = first_snoop_left | ({8{first_clear}} & second_snoop_left);
  assign current_complete_remaining = first_complete_left | ({8{first_clear}} & second_complete_left);

  // A core is granted only what it wants, so a grant to a core without a flag in the
  // first register belongs to the second.
  assign second_snoop_after = second_snoop_left & ~(snoop_written & ~first_snoop_left);
  assign second_complete_after = second_complete_left & ~(complete_written & ~first_complete_left);

  // retire the record once its Complete, if it has one, has left the requester's snoop port
  assign retire = held_valid
                  & (~held_complete | complete_gone[held_sequence] | complete_departed[held_sequence]);

  // A written first register moves into the retire record, the second into the first,
  // and the queue head or an arrival into the second.
  assign shift = first_done & (~held_valid | retire);
  assign queue_pop = shift & (queue_count != 3'd0);
  assign second_filled = ~shift | (queue_count != 3'd0) | cmd_valid;

  // An arrival fills the first register when it is empty, else the second, else the queue.
  // With a shift it goes one place further forward.
  always_comb begin
    first_load = 1'b0;
    first_next = incoming;
    second_load = 1'b0;
    second_next = (queue_count != 3'd0) ? queue[read_pointer] : incoming;
    queue_write = 1'b0;
    if (!first_valid) begin
      first_load = cmd_valid;
    end
    else if (shift) begin
      first_load = 1'b1;
      first_next = second_valid ? second : incoming;
      second_load = second_valid;
      queue_write = cmd_valid & second_valid & (queue_count != 3'd0);
    end
    else if (!second_valid) begin
      second_load = cmd_valid;
    end
    else begin
      queue_write = cmd_valid;
    end
  end

  // next flags of the first offer register
  always_comb begin
    if (!first_valid) begin
      first_snoop_left_next = {8{cmd_valid}} & snoop_cores(cmd_snoop, cmd_snoop_mask);
      first_complete_left_next = {8{cmd_valid}} & complete_cores(cmd_complete, cmd_requester);
    end
    else if (shift) begin
      if (second_valid) begin
        first_snoop_left_next = second_snoop_after;
        first_complete_left_next = second_complete_after;
      end
      else begin
        first_snoop_left_next = {8{cmd_valid}} & snoop_cores(cmd_snoop, cmd_snoop_mask);
        first_complete_left_next = {8{cmd_valid}} & complete_cores(cmd_complete, cmd_requester);
      end
    end
    else begin
      first_snoop_left_next = first_snoop_left & ~snoop_written;
      first_complete_left_next = first_complete_left & ~complete_written;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      first_sequence <= 2'd0;
      first_snoop_left <= 8'd0;
      first_complete_left <= 8'd0;
      first_clear <= 1'b1;
      second_valid <= 1'b0;
      second_snoop_left <= 8'd0;
      second_complete_left <= 8'd0;
      held_valid <= 1'b0;
      complete_gone <= 4'd0;
    end
    else begin
      if (!first_valid) begin
        first_valid <= cmd_valid;
      end
      else if (shift) begin
        first_valid <= second_valid | cmd_valid;
        first_sequence <= first_sequence + 2'd1;
      end
      first_snoop_left <= first_snoop_left_next;
      first_complete_left <= first_complete_left_next;
      first_clear <= (first_snoop_left_next == 8'd0) & (first_complete_left_next == 8'd0);

      if (second_load) begin
        second_valid <= second_filled;
        second_snoop_left <= {8{second_filled}} & snoop_cores(second_next[SNOOP_LSB +: 2], second_next[MASK_LSB +: 8]);
        second_complete_left <= {8{second_filled}} & complete_cores(second_next[COMPLETE_BIT], second_next[REQUESTER_LSB +: 3]);
      end
      else begin
        second_valid <= second_valid & ~shift;
        second_snoop_left <= shift ? 8'd0 : second_snoop_after;
        second_complete_left <= shift ? 8'd0 : second_complete_after;
      end

      held_valid <= shift | (held_valid & ~retire);
      for (int number = 0; number < 4; number++) begin
        complete_gone[number] <= ~(retire & (held_sequence == 2'(number)))
                                   & (complete_gone[number] | complete_departed[number]);
      end
    end
  end

  // queue of commands behind the offer registers, written from the pins
  assign write_following = (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
  assign read_following = (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 3'd0;
    end
    else begin
      if (queue_write) begin
        write_pointer <= write_following;
      end
      if (queue_pop) begin
        read_pointer <= read_following;
      end
      queue_count <= queue_count + 3'(queue_write) - 3'(queue_pop);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic [RECORD_BITS-1:0] stored;

    // An arriving command is written into the entry at the write pointer whether or not it
    // stays in the queue. That entry is free whenever a command arrives, since the queue, the
    // offer registers and the retire record hold every command with a credit and a full queue
    // leaves no credit. The enable then comes from the pins and a register, and not through the
    // retire and shift logic, which left the gate 150 ps short after the top's clock tree.
    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (cmd_valid & (write_pointer == 3'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign queue[entry] = stored;
  end

  // Offer registers. Each gate opens on a superset of its register's load, formed from
  // registers alone: first loads only while it is empty or done, and second only on a shift
  // (which needs first done) or while it is empty. The exact load, which passes through the
  // retire and shift logic, selects the data at the flip-flops, whose clock comes later in the
  // cycle than the gate's.
  assign first_gate_open = ~first_valid | first_clear;
  assign second_gate_open = first_done | ~second_valid;

  sf_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_gate_open),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (first_load) begin
      first <= first_next;
    end
  end

  sf_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_gate_open),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (second_load) begin
      second <= second_next;
    end
  end

  // retire record
  always_ff @(posedge clk) begin
    if (shift) begin
      held_sequence <= first_sequence;
      held_complete <= first[COMPLETE_BIT];
      held_snoop <= first[SNOOP_LSB +: 2] != CMD_SNOOP_NONE;
      held_slot <= first[SLOT_LSB +: 5];
      held_set <= first[SET_LSB +: 8];
    end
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
      release_valid <= retire & ~held_snoop;
      delivered_valid <= retire & held_snoop & held_complete;
    end
  end

  always_ff @(posedge clk) begin
    release_set <= held_set;
    delivered_slot <= held_slot;
  end

endmodule
