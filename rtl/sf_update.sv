// Update stage

module sf_update
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_request,
  input  logic                  scan_en,

  // lookup or clear at the update stage
  input  logic                  stage_valid,
  input  logic                  stage_clear,
  input  logic [QUEUE_BITS-1:0] stage_index,
  input  logic [SET_BITS-1:0]   stage_set,
  input  logic [1:0]            lookup_opcode,
  input  logic [CORE_BITS-1:0]  lookup_core,
  input  logic [TAG_BITS-1:0]   lookup_tag,

  // compare result
  input  logic                  hit,
  input  logic                  allocate,
  input  logic [WAYS-1:0]       target,
  input  logic [TAG_BITS-1:0]   target_tag,
  input  logic [CORES-1:0]      target_sharers,
  input  logic [1:0]            target_state,
  input  logic                  error,
  input  logic [WAY_BITS-1:0]   error_way,
  input  logic [CHECK_BITS-1:0] error_syndrome,
  input  logic [WAYS-1:0]       corrected_ways,

  // configuration
  input  logic                  writeback_enable,
  input  logic                  inject_request,
  input  logic                  inject_double,
  input  logic [5:0]            inject_bit_a,
  input  logic [5:0]            inject_bit_b,

  input  logic [SLOT_BITS-1:0]  tracker_free_slot,

  // way writes in the next write slot
  output logic [WAYS-1:0]       write_new,
  output logic [WAYS-1:0]       write_corrected,
  output logic                  write_zero,
  output logic [ENTRY_BITS-1:0] new_word,
  output logic [SET_BITS-1:0]   write_set,

  // pseudo-LRU
  output logic                  plru_touch,
  output logic                  plru_clear,

  // end of the lookup
  output logic                  finish_valid,
  output logic                  finish_retire,
  output logic [QUEUE_BITS-1:0] finish_index,
  output logic                  finish_release,
  output logic                  command_give_back,
  output logic                  tracker_give_back,
  output logic                  tracker_take,

  // initialisation
  output logic                  init_done,
  output logic                  init_finishing,

  // command
  output logic                  cmd_valid,
  output logic [1:0]            cmd_snoop,
  output logic [CORES-1:0]      cmd_snoop_mask,
  output logic [TAG_BITS-1:0]   cmd_snoop_tag,
  output logic                  cmd_complete,
  output logic                  cmd_grant_unique,
  output logic [1:0]            cmd_opcode,
  output logic [CORE_BITS-1:0]  cmd_requester,
  output logic [TAG_BITS-1:0]   cmd_tag,
  output logic [SET_BITS-1:0]   cmd_set,
  output logic [SLOT_BITS-1:0]  cmd_slot,

  // error report
  output logic                  err_valid,
  output logic [SET_BITS-1:0]   err_set,
  output logic [WAY_BITS-1:0]   err_way,
  output logic [CHECK_BITS-1:0] err_syndrome,
  output logic                  err_corrected
);

  logic                  lookup;
  logic                  clearing;
  logic                  good;
  logic                  read;
  logic                  read_unique;
  logic [CORES-1:0]      requester;
  logic [CORES-1:0]      others;
  logic                  requester_shares;
  logic                  entry_unique;
  logic                  evict_hit;
  logic                  replace;
  logic                  writes;
  logic                  report;
  logic [1:0]            snoop;
  logic [CORES-1:0]      snoop_mask;
  logic [TAG_BITS-1:0]   snoop_tag;
  logic                  complete;
  logic                  grant_unique;
  logic [TAG_BITS-1:0]   new_tag;
  logic [CORES-1:0]      new_sharers;
  logic [1:0]            new_state;
  logic [DATA_BITS-1:0]  new_data;
  logic [ENTRY_BITS-1:0] encoded;
  logic [ENTRY_BITS-1:0] inject_mask;
  logic                  report_pending;
  logic                  inject_pending;
  logic                  inject_pending_double;
  logic [5:0]            inject_pending_a;
  logic [5:0]            inject_pending_b;
  logic                  sweeping;
  logic [SET_BITS-1:0]   sweep_set;
  logic                  command_clk;
  logic                  report_clk;

  assign lookup = stage_valid && !stage_clear;
  assign clearing = stage_valid && stage_clear;
  assign good = lookup && !error;

  // classify the request against the chosen way
  assign read = !lookup_opcode[1];
  assign read_unique = lookup_opcode == REQ_READ_UNIQUE;
  assign requester = CORES'(1) << lookup_core;
  assign others = target_sharers & ~requester;
  assign requester_shares = (target_sharers & requester) != '0;
  assign entry_unique = target_state == STATE_UNIQUE;
  assign evict_hit = !read && hit && requester_shares;
  assign replace = read && !hit && !allocate;
  assign writes = read || evict_hit;

  // outcome of the request
  always_comb begin
    snoop = CMD_SNOOP_NONE;
    snoop_mask = '0;
    snoop_tag = '0;
    complete = 1'b1;
    grant_unique = 1'b0;
    new_tag = lookup_tag;
    new_sharers = target_sharers;
    new_state = target_state;
    if (read && hit && read_unique) begin
      grant_unique = 1'b1;
      new_sharers = requester;
      new_state = STATE_UNIQUE;
      if (others != '0) begin
        snoop = CMD_SNOOP_INVALIDATE;
        snoop_mask = others;
        snoop_tag = lookup_tag;
        complete = 1'b0;
      end
    end else if (read && hit) begin
      new_sharers = target_sharers | requester;
      if (entry_unique && (others != '0)) begin
        snoop = CMD_SNOOP_SHARE;
        snoop_mask = others;
        snoop_tag = lookup_tag;
        complete = 1'b0;
        new_state = STATE_SHARED;
      end else begin
        grant_unique = entry_unique;
      end
    end else if (read) begin
      grant_unique = read_unique;
      new_sharers = requester;
      new_state = read_unique ? STATE_UNIQUE : STATE_SHARED;
      if (replace && (target_sharers != '0)) begin
        snoop = CMD_SNOOP_INVALIDATE;
        snoop_mask = target_sharers;
        snoop_tag = target_tag;
      end
    end else if (evict_hit) begin
      new_sharers = target_sharers & ~requester;
      if (new_sharers == '0) begin
        new_tag = '0;
        new_state = STATE_INVALID;
      end
    end
  end

  // encode the new entry and apply a pending injection
  assign new_data = {{(DATA_BITS - FIELD_BITS){1'b0}}, new_state, new_sharers, new_tag};

  sf_secded_encode u_encode (
    .data (new_data),
    .word (encoded)
  );

  assign inject_mask = (ENTRY_BITS'(1) << inject_pending_a)
                     ^ (inject_pending_double ? (ENTRY_BITS'(1) << inject_pending_b) : '0);
  assign new_word = inject_pending ? (encoded ^ inject_mask) : encoded;

  // way writes: the updated way, corrected ways, or zero for a clear or the sweep
  assign write_new = (good && writes) ? target : '0;
  assign write_corrected = (good && writeback_enable) ? (corrected_ways & ~write_new) : '0;
  assign write_zero = clearing || (sweeping && !reset);

  assign plru_touch = good && read;
  assign plru_clear = clearing;

  // end the lookup: retire, or wait again after an uncorrectable entry
  assign finish_valid = lookup;
  assign finish_retire = !error;
  assign finish_index = stage_index;
  assign finish_release = clearing || (lookup && error && report_pending);

  // credits: a lookup without a command returns both
  assign command_give_back = lookup && error;
  assign tracker_give_back = lookup && (error || (snoop == CMD_SNOOP_NONE));
  assign tracker_take = good && (snoop != CMD_SNOOP_NONE);

  // one error report at a time, until the clear
  assign report = lookup && error && !report_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_pending <= 1'b0;
    end else if (clearing) begin
      report_pending <= 1'b0;
    end else if (report) begin
      report_pending <= 1'b1;
    end
  end

  // injection acts once, on the next entry that a lookup writes
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_pending <= 1'b0;
    end else if (inject_request) begin
      inject_pending <= 1'b1;
    end else if (good && writes) begin
      inject_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_request) begin
      inject_pending_double <= inject_double;
      inject_pending_a <= inject_bit_a;
      inject_pending_b <= inject_bit_b;
    end
  end

  // write every set invalid after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == '1) begin
        sweeping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || reset_request) begin
      init_done <= 1'b0;
    end else if (init_finishing) begin
      init_done <= 1'b1;
    end
  end

  assign init_finishing = sweeping && !reset && (sweep_set == '1);

  always_ff @(posedge clk) begin
    write_set <= sweeping ? sweep_set : stage_set;
  end

  // command register
  sf_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (reset || good),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (reset) begin
      cmd_snoop <= CMD_SNOOP_NONE;
      cmd_snoop_mask <= '0;
      cmd_snoop_tag <= '0;
      cmd_complete <= 1'b0;
      cmd_grant_unique <= 1'b0;
      cmd_opcode <= '0;
      cmd_requester <= '0;
      cmd_tag <= '0;
      cmd_set <= '0;
      cmd_slot <= '0;
    end else begin
      cmd_snoop <= snoop;
      cmd_snoop_mask <= snoop_mask;
      cmd_snoop_tag <= snoop_tag;
      cmd_complete <= complete;
      cmd_grant_unique <= grant_unique;
      cmd_opcode <= lookup_opcode;
      cmd_requester <= lookup_core;
      cmd_tag <= lookup_tag;
      cmd_set <= stage_set;
      cmd_slot <= (snoop != CMD_SNOOP_NONE) ? tracker_free_slot : '0;
    end
  end

  // error report register
  sf_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (reset || report),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (reset) begin
      err_set <= '0;
      err_way <= '0;
      err_syndrome <= '0;
    end else begin
      err_set <= stage_set;
      err_way <= error_way;
      err_syndrome <= error_syndrome;
    end
  end

  // one-cycle pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
      err_valid <= 1'b0;
      err_corrected <= 1'b0;
    end else begin
      cmd_valid <= good;
      err_valid <= report;
      err_corrected <= good && (corrected_ways != '0);
    end
  end

endmodule
