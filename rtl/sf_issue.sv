// Issue logic

module sf_issue
  import sf_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,
  input  logic                                     init_done,
  input  logic                                     slot_phase,

  // queue entries
  input  logic [QUEUE_DEPTH-1:0]                   entry_waiting,
  input  logic [QUEUE_DEPTH-1:0]                   entry_fresh,
  input  logic [QUEUE_DEPTH-1:0][SET_BITS-1:0]     entry_set,
  input  logic [SET_BITS-1:0]                      arrival_set,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]  entry_older,
  output logic [QUEUE_DEPTH-1:0]                   issue_grant,

  // recovery clear
  input  logic                                     clear_request,
  input  logic [SET_BITS-1:0]                      clear_set,

  // busy-bit releases
  input  logic [1:0]                               release_valid,
  input  logic [2*SET_BITS-1:0]                    release_set,
  input  logic                                     finish_release,
  input  logic [SET_BITS-1:0]                      finish_release_set,

  // credits
  input  logic                                     credit_command_valid,
  input  logic                                     credit_tracker_valid,
  input  logic [SLOT_BITS-1:0]                     credit_tracker_slot,
  input  logic                                     command_give_back,
  input  logic                                     tracker_give_back,
  input  logic                                     tracker_take,
  output logic [SLOT_BITS-1:0]                     tracker_free_slot,

  // address register
  output logic                                     issue_valid,
  output logic                                     issue_clear,
  output logic [QUEUE_BITS-1:0]                    issue_index,
  output logic [SET_BITS-1:0]                      issue_set
);

  localparam int GROUP_SETS = 16;
  localparam int GROUPS = SETS / GROUP_SETS;
  localparam int COMMAND_COUNT_BITS = $clog2(COMMAND_CREDITS + 1);
  localparam int TRACKER_COUNT_BITS = $clog2(TRACKER_CREDITS + 1);

  logic                                toggle;
  logic                                slot;
  logic                                clear_pending;
  logic [SET_BITS-1:0]                 clear_pending_set;
  logic                                clear_go;
  logic                                lookup_go;
  logic                                mark;
  logic [SETS-1:0]                     busy;
  logic [SETS-1:0]                     busy_mark;
  logic [SETS-1:0]                     busy_release;
  logic [GROUPS-1:0]                   group_clk;
  logic                                fresh_busy;
  logic [QUEUE_DEPTH-1:0]              blocked;
  logic [QUEUE_DEPTH-1:0]              entry_busy;
  logic [QUEUE_DEPTH-1:0]              mark_match;
  logic [QUEUE_DEPTH-1:0]              release_match;
  logic [QUEUE_DEPTH-1:0]              ready;
  logic [QUEUE_DEPTH-1:0]              oldest;
  logic [SET_BITS-1:0]                 oldest_set;
  logic [QUEUE_BITS-1:0]               oldest_index;
  logic [COMMAND_COUNT_BITS-1:0]       command_count;
  logic [TRACKER_COUNT_BITS-1:0]       tracker_count;
  logic [TRACKER_CREDITS-1:0]          tracker_free;
  logic [TRACKER_CREDITS-1:0]          tracker_free_next;
  logic [TRACKER_CREDITS-1:0]          tracker_taken;
  logic [TRACKER_CREDITS-1:0]          tracker_returned;
  logic [TRACKER_CREDITS-1:0]          tracker_lowest;

  // issue slots alternate with write slots
  always_ff @(posedge clk) begin
    if (reset) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  assign slot = init_done && (toggle == slot_phase);

  // hold one recovery clear until an issue slot takes it
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b0;
    end else if (clear_request) begin
      clear_pending <= 1'b1;
    end else if (clear_go) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_request) begin
      clear_pending_set <= clear_set;
    end
  end

  // a busy bit is set in the cycle after issue, before the next issue slot
  assign mark = issue_valid && !issue_clear;

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      busy_mark[set] = mark && (issue_set == SET_BITS'(set));
      busy_release[set] = (release_valid[0] && (release_set[SET_BITS-1:0] == SET_BITS'(set)))
                       || (release_valid[1] && (release_set[2*SET_BITS-1:SET_BITS] == SET_BITS'(set)))
                       || (finish_release && (finish_release_set == SET_BITS'(set)));
    end
  end

  // busy bits in gated groups of sets
  for (genvar group = 0; group < GROUPS; group++) begin : g_busy
    localparam int LOW = group * GROUP_SETS;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (|busy_mark[LOW +: GROUP_SETS]) || (|busy_release[LOW +: GROUP_SETS])),
      .test_enable (scan_en),
      .gated_clk   (group_clk[group])
    );

    logic [GROUP_SETS-1:0] bits;

    always_ff @(posedge group_clk[group]) begin
      if (reset) begin
        bits <= '0;
      end else begin
        bits <= (bits & ~busy_release[LOW +: GROUP_SETS]) | busy_mark[LOW +: GROUP_SETS];
      end
    end

    assign busy[LOW +: GROUP_SETS] = bits;
  end

  // Each entry keeps a copy of its set's busy bit, updated by the same marks and
  // releases, so that only the newest entry needs the 256-bit select.
  assign fresh_busy = busy[arrival_set];

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_blocked
    assign entry_busy[index] = entry_fresh[index] ? fresh_busy : blocked[index];
    assign mark_match[index] = mark && (entry_set[index] == issue_set);
    assign release_match[index] = (release_valid[0] && (entry_set[index] == release_set[SET_BITS-1:0]))
                                || (release_valid[1] && (entry_set[index] == release_set[2*SET_BITS-1:SET_BITS]))
                                || (finish_release && (entry_set[index] == finish_release_set));

    always_ff @(posedge clk) begin
      if (reset) begin
        blocked[index] <= 1'b0;
      end else begin
        blocked[index] <= (entry_busy[index] && !release_match[index]) || mark_match[index];
      end
    end
  end

  // pick the oldest entry whose set is free
  assign ready = entry_waiting & ~entry_busy;

  // The newest entry is younger than every other, so it is masked out of their
  // age rows. This keeps its late busy bit off every pick but its own.
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_pick
    assign oldest[index] = ready[index] && !(|(ready & entry_older[index] & ~entry_fresh));
  end

  always_comb begin
    oldest_set = '0;
    oldest_index = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      oldest_set = oldest_set | (oldest[index] ? entry_set[index] : '0);
      oldest_index = oldest_index | (oldest[index] ? QUEUE_BITS'(index) : '0);
    end
  end

  // a pending clear takes the slot, so that its write slot is free
  assign clear_go = slot && clear_pending;
  assign lookup_go = slot && !clear_pending && (command_count != '0) && (tracker_count != '0);
  assign issue_grant = lookup_go ? oldest : '0;

  // address register
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_clear <= 1'b0;
    end else begin
      issue_valid <= clear_go || (|issue_grant);
      issue_clear <= clear_go;
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      issue_set <= clear_pending ? clear_pending_set : oldest_set;
      issue_index <= oldest_index;
    end
  end

  // command credits
  always_ff @(posedge clk) begin
    if (reset) begin
      command_count <= COMMAND_COUNT_BITS'(COMMAND_CREDITS);
    end else begin
      command_count <= command_count - COMMAND_COUNT_BITS'(mark)
                     + COMMAND_COUNT_BITS'(credit_command_valid)
                     + COMMAND_COUNT_BITS'(command_give_back);
    end
  end

  // tracker credits: a count for the issue check and the free slots for the update
  assign tracker_lowest = tracker_free & (~tracker_free + 1'b1);
  assign tracker_taken = tracker_take ? tracker_lowest : '0;

  always_comb begin
    tracker_returned = '0;
    tracker_returned[credit_tracker_slot] = credit_tracker_valid;
  end

  assign tracker_free_next = (tracker_free & ~tracker_taken) | tracker_returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      tracker_count <= TRACKER_COUNT_BITS'(TRACKER_CREDITS);
      tracker_free <= '1;
    end else begin
      tracker_count <= tracker_count - TRACKER_COUNT_BITS'(mark)
                     + TRACKER_COUNT_BITS'(credit_tracker_valid)
                     + TRACKER_COUNT_BITS'(tracker_give_back);
      tracker_free <= tracker_free_next;
    end
  end

  always_comb begin
    tracker_free_slot = '0;
    for (int index = TRACKER_CREDITS - 1; index >= 0; index--) begin
      if (tracker_free[index]) begin
        tracker_free_slot = SLOT_BITS'(index);
      end
    end
  end

endmodule
