// Catfish-SF slice

module sf_slice
  import sf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_phase,

  // request from the crossbar
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_opcode,
  input  logic [2:0]  req_core,
  input  logic [39:0] req_line,

  // command to the snoop fan-out and tracker
  output logic        cmd_valid,
  output logic [1:0]  cmd_snoop,
  output logic [7:0]  cmd_snoop_mask,
  output logic [31:0] cmd_snoop_tag,
  output logic        cmd_complete,
  output logic        cmd_grant_unique,
  output logic [1:0]  cmd_opcode,
  output logic [2:0]  cmd_requester,
  output logic [31:0] cmd_tag,
  output logic [7:0]  cmd_set,
  output logic [4:0]  cmd_slot,

  // set releases
  input  logic [1:0]  rel_valid,
  input  logic [15:0] rel_set,

  // error reports and recovery clear
  output logic        err_valid,
  output logic [7:0]  err_set,
  output logic [3:0]  err_way,
  output logic [6:0]  err_syndrome,
  output logic        err_corrected,
  input  logic        clr_valid,
  input  logic [7:0]  clr_set,

  // configuration
  input  logic        cfg_inject_valid,
  input  logic        cfg_inject_double,
  input  logic [5:0]  cfg_inject_bit_a,
  input  logic [5:0]  cfg_inject_bit_b,
  input  logic        cfg_writeback_enable,

  // credits
  input  logic        credit_command_valid,
  input  logic        credit_tracker_valid,
  input  logic [4:0]  credit_tracker_slot,

  output logic        init_done,

  // test
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  logic                                    rst_n_pin;
  logic                                    mbist_en_pin;
  logic                                    slot_phase_pin;
  logic [1:0]                              rel_valid_pin;
  logic [2*SET_BITS-1:0]                   rel_set_pin;
  logic                                    clr_valid_pin;
  logic [SET_BITS-1:0]                     clr_set_pin;
  logic                                    inject_valid_pin;
  logic                                    inject_double_pin;
  logic [5:0]                              inject_bit_a_pin;
  logic [5:0]                              inject_bit_b_pin;
  logic                                    writeback_enable_pin;
  logic                                    credit_command_pin;
  logic                                    credit_tracker_pin;
  logic [SLOT_BITS-1:0]                    credit_slot_pin;
  logic                                    reset;
  logic                                    reset_request;
  logic                                    bist_reset;

  logic [QUEUE_DEPTH-1:0]                  entry_waiting;
  logic [QUEUE_DEPTH-1:0]                  entry_fresh;
  logic [QUEUE_DEPTH-1:0][SET_BITS-1:0]    entry_set;
  logic [SET_BITS-1:0]                     arrival_set;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older;
  logic [QUEUE_DEPTH-1:0]                  issue_grant;
  logic                                    issue_valid;
  logic                                    issue_clear;
  logic [QUEUE_BITS-1:0]                   issue_index;
  logic [SET_BITS-1:0]                     issue_set;

  logic                                    read_lookup;
  logic                                    decode_lookup;
  logic [QUEUE_BITS-1:0]                   decode_index;
  logic [SET_BITS-1:0]                     decode_set;
  logic                                    compare_lookup;
  logic                                    update_valid;
  logic                                    update_clear;
  logic [QUEUE_BITS-1:0]                   update_index;
  logic [SET_BITS-1:0]                     update_set;

  logic [1:0]                              lookup_opcode;
  logic [CORE_BITS-1:0]                    lookup_core;
  logic [TAG_BITS-1:0]                     lookup_tag;
  logic [WAYS-1:0][FIELD_BITS-1:0]         way_entry;
  logic [WAYS-1:0]                         way_corrected;
  logic [WAYS-1:0]                         way_uncorrectable;
  logic [WAYS-1:0][CHECK_BITS-1:0]         way_syndrome;
  logic [WAYS-1:0]                         plru_victim;

  logic                                    hit;
  logic                                    allocate;
  logic [WAYS-1:0]                         target;
  logic [TAG_BITS-1:0]                     target_tag;
  logic [CORES-1:0]                        target_sharers;
  logic [1:0]                              target_state;
  logic                                    error;
  logic [WAY_BITS-1:0]                     error_way;
  logic [CHECK_BITS-1:0]                   error_syndrome;
  logic [WAYS-1:0]                         corrected_ways;

  logic [WAYS-1:0]                         write_new;
  logic [WAYS-1:0]                         write_corrected;
  logic                                    write_zero;
  logic [ENTRY_BITS-1:0]                   new_word;
  logic [SET_BITS-1:0]                     write_set;
  logic                                    plru_touch;
  logic                                    plru_clear;
  logic                                    finish_valid;
  logic                                    finish_retire;
  logic [QUEUE_BITS-1:0]                   finish_index;
  logic                                    finish_release;
  logic                                    command_give_back;
  logic                                    tracker_give_back;
  logic                                    tracker_take;
  logic [SLOT_BITS-1:0]                    tracker_free_slot;
  logic                                    init_finishing;

  logic                                    bist_active;
  logic                                    bist_enable;
  logic                                    bist_write;
  logic [SET_BITS-1:0]                     bist_set;
  logic                                    bist_data;
  logic                                    bist_check;
  logic [WAYS-1:0]                         bist_mismatch;

  // register the inputs at their pins
  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
    mbist_en_pin <= mbist_en;
    slot_phase_pin <= slot_phase;
    rel_set_pin <= rel_set;
    clr_set_pin <= clr_set;
    inject_double_pin <= cfg_inject_double;
    inject_bit_a_pin <= cfg_inject_bit_a;
    inject_bit_b_pin <= cfg_inject_bit_b;
    writeback_enable_pin <= cfg_writeback_enable;
    credit_slot_pin <= credit_tracker_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rel_valid_pin <= '0;
      clr_valid_pin <= 1'b0;
      inject_valid_pin <= 1'b0;
      credit_command_pin <= 1'b0;
      credit_tracker_pin <= 1'b0;
    end else begin
      rel_valid_pin <= rel_valid;
      clr_valid_pin <= clr_valid;
      inject_valid_pin <= cfg_inject_valid;
      credit_command_pin <= credit_command_valid;
      credit_tracker_pin <= credit_tracker_valid;
    end
  end

  // BIST holds the functional logic in reset
  assign reset = !rst_n_pin || mbist_en_pin;
  assign bist_reset = !rst_n_pin;

  // Ready and init_done also see the pins, so that they fall in the first cycle
  // of a reset rather than one cycle into it.
  assign reset_request = !rst_n || mbist_en;

  // chains are stitched by the flow
  assign scan_out = '0;

  sf_request_queue u_queue (
    .clk           (clk),
    .reset         (reset),
    .reset_request (reset_request),
    .scan_en       (scan_en),
    .accepting     (init_done || init_finishing),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_opcode    (req_opcode),
    .req_core      (req_core),
    .req_line      (req_line),
    .entry_waiting (entry_waiting),
    .entry_fresh   (entry_fresh),
    .entry_set     (entry_set),
    .arrival_set   (arrival_set),
    .entry_older   (entry_older),
    .issue_grant   (issue_grant),
    .finish_valid  (finish_valid),
    .finish_retire (finish_retire),
    .finish_index  (finish_index),
    .fetch_valid   (decode_lookup),
    .fetch_index   (decode_index),
    .lookup_opcode (lookup_opcode),
    .lookup_core   (lookup_core),
    .lookup_tag    (lookup_tag)
  );

  sf_issue u_issue (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .init_done            (init_done),
    .slot_phase           (slot_phase_pin),
    .entry_waiting        (entry_waiting),
    .entry_fresh          (entry_fresh),
    .entry_set            (entry_set),
    .arrival_set          (arrival_set),
    .entry_older          (entry_older),
    .issue_grant          (issue_grant),
    .clear_request        (clr_valid_pin),
    .clear_set            (clr_set_pin),
    .release_valid        (rel_valid_pin),
    .release_set          (rel_set_pin),
    .finish_release       (finish_release),
    .finish_release_set   (update_set),
    .credit_command_valid (credit_command_pin),
    .credit_tracker_valid (credit_tracker_pin),
    .credit_tracker_slot  (credit_slot_pin),
    .command_give_back    (command_give_back),
    .tracker_give_back    (tracker_give_back),
    .tracker_take         (tracker_take),
    .tracker_free_slot    (tracker_free_slot),
    .issue_valid          (issue_valid),
    .issue_clear          (issue_clear),
    .issue_index          (issue_index),
    .issue_set            (issue_set)
  );

  sf_pipeline u_pipeline (
    .clk            (clk),
    .reset          (reset),
    .issue_valid    (issue_valid),
    .issue_clear    (issue_clear),
    .issue_index    (issue_index),
    .issue_set      (issue_set),
    .read_lookup    (read_lookup),
    .decode_lookup  (decode_lookup),
    .decode_index   (decode_index),
    .decode_set     (decode_set),
    .compare_lookup (compare_lookup),
    .update_valid   (update_valid),
    .update_clear   (update_clear),
    .update_index   (update_index),
    .update_set     (update_set)
  );

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    sf_way u_way (
      .clk             (clk),
      .reset           (reset),
      .bist_reset      (bist_reset),
      .scan_en         (scan_en),
      .read_valid      (issue_valid && !issue_clear),
      .read_set        (issue_set),
      .capture_read    (read_lookup),
      .capture_decode  (decode_lookup),
      .write_new       (write_new[way]),
      .write_corrected (write_corrected[way]),
      .write_zero      (write_zero),
      .new_word        (new_word),
      .write_set       (write_set),
      .entry           (way_entry[way]),
      .corrected       (way_corrected[way]),
      .uncorrectable   (way_uncorrectable[way]),
      .syndrome        (way_syndrome[way]),
      .bist_active     (bist_active),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_set        (bist_set),
      .bist_data       (bist_data),
      .bist_check      (bist_check),
      .bist_mismatch   (bist_mismatch[way])
    );
  end

  sf_plru u_plru (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .read_valid  (decode_lookup),
    .read_set    (decode_set),
    .victim      (plru_victim),
    .write_touch (plru_touch),
    .write_clear (plru_clear),
    .write_set   (update_set),
    .touch       (target)
  );

  sf_compare u_compare (
    .clk            (clk),
    .scan_en        (scan_en),
    .capture        (compare_lookup),
    .entry          (way_entry),
    .corrected      (way_corrected),
    .uncorrectable  (way_uncorrectable),
    .syndrome       (way_syndrome),
    .lookup_tag     (lookup_tag),
    .plru_victim    (plru_victim),
    .hit            (hit),
    .allocate       (allocate),
    .target         (target),
    .target_tag     (target_tag),
    .target_sharers (target_sharers),
    .target_state   (target_state),
    .error          (error),
    .error_way      (error_way),
    .error_syndrome (error_syndrome),
    .corrected_ways (corrected_ways)
  );

  sf_update u_update (
    .clk               (clk),
    .reset             (reset),
    .reset_request     (reset_request),
    .scan_en           (scan_en),
    .stage_valid       (update_valid),
    .stage_clear       (update_clear),
    .stage_index       (update_index),
    .stage_set         (update_set),
    .lookup_opcode     (lookup_opcode),
    .lookup_core       (lookup_core),
    .lookup_tag        (lookup_tag),
    .hit               (hit),
    .allocate          (allocate),
    .target            (target),
    .target_tag        (target_tag),
    .target_sharers    (target_sharers),
    .target_state      (target_state),
    .error             (error),
    .error_way         (error_way),
    .error_syndrome    (error_syndrome),
    .corrected_ways    (corrected_ways),
    .writeback_enable  (writeback_enable_pin),
    .inject_request    (inject_valid_pin),
    .inject_double     (inject_double_pin),
    .inject_bit_a      (inject_bit_a_pin),
    .inject_bit_b      (inject_bit_b_pin),
    .tracker_free_slot (tracker_free_slot),
    .write_new         (write_new),
    .write_corrected   (write_corrected),
    .write_zero        (write_zero),
    .new_word          (new_word),
    .write_set         (write_set),
    .plru_touch        (plru_touch),
    .plru_clear        (plru_clear),
    .finish_valid      (finish_valid),
    .finish_retire     (finish_retire),
    .finish_index      (finish_index),
    .finish_release    (finish_release),
    .command_give_back (command_give_back),
    .tracker_give_back (tracker_give_back),
    .tracker_take      (tracker_take),
    .init_done         (init_done),
    .init_finishing    (init_finishing),
    .cmd_valid         (cmd_valid),
    .cmd_snoop         (cmd_snoop),
    .cmd_snoop_mask    (cmd_snoop_mask),
    .cmd_snoop_tag     (cmd_snoop_tag),
    .cmd_complete      (cmd_complete),
    .cmd_grant_unique  (cmd_grant_unique),
    .cmd_opcode        (cmd_opcode),
    .cmd_requester     (cmd_requester),
    .cmd_tag           (cmd_tag),
    .cmd_set           (cmd_set),
    .cmd_slot          (cmd_slot),
    .err_valid         (err_valid),
    .err_set           (err_set),
    .err_way           (err_way),
    .err_syndrome      (err_syndrome),
    .err_corrected     (err_corrected)
  );

  sf_slice_mbist u_mbist (
    .clk         (clk),
    .reset       (bist_reset),
    .mbist_en    (mbist_en_pin),
    .mismatch    (bist_mismatch),
    .bist_active (bist_active),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_set    (bist_set),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

endmodule
