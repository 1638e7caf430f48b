// Catfish-SF snoop filter top

module snoop_filter
  import sf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // core 0
  input  logic        core0_req_valid,
  output logic        core0_req_ready,
  input  logic [63:0] core0_req_data,
  output logic        core0_snp_valid,
  input  logic        core0_snp_ready,
  output logic [63:0] core0_snp_data,
  input  logic        core0_rsp_valid,
  output logic        core0_rsp_ready,
  input  logic [63:0] core0_rsp_data,

  // core 1
  input  logic        core1_req_valid,
  output logic        core1_req_ready,
  input  logic [63:0] core1_req_data,
  output logic        core1_snp_valid,
  input  logic        core1_snp_ready,
  output logic [63:0] core1_snp_data,
  input  logic        core1_rsp_valid,
  output logic        core1_rsp_ready,
  input  logic [63:0] core1_rsp_data,

  // core 2
  input  logic        core2_req_valid,
  output logic        core2_req_ready,
  input  logic [63:0] core2_req_data,
  output logic        core2_snp_valid,
  input  logic        core2_snp_ready,
  output logic [63:0] core2_snp_data,
  input  logic        core2_rsp_valid,
  output logic        core2_rsp_ready,
  input  logic [63:0] core2_rsp_data,

  // core 3
  input  logic        core3_req_valid,
  output logic        core3_req_ready,
  input  logic [63:0] core3_req_data,
  output logic        core3_snp_valid,
  input  logic        core3_snp_ready,
  output logic [63:0] core3_snp_data,
  input  logic        core3_rsp_valid,
  output logic        core3_rsp_ready,
  input  logic [63:0] core3_rsp_data,

  // core 4
  input  logic        core4_req_valid,
  output logic        core4_req_ready,
  input  logic [63:0] core4_req_data,
  output logic        core4_snp_valid,
  input  logic        core4_snp_ready,
  output logic [63:0] core4_snp_data,
  input  logic        core4_rsp_valid,
  output logic        core4_rsp_ready,
  input  logic [63:0] core4_rsp_data,

  // core 5
  input  logic        core5_req_valid,
  output logic        core5_req_ready,
  input  logic [63:0] core5_req_data,
  output logic        core5_snp_valid,
  input  logic        core5_snp_ready,
  output logic [63:0] core5_snp_data,
  input  logic        core5_rsp_valid,
  output logic        core5_rsp_ready,
  input  logic [63:0] core5_rsp_data,

  // core 6
  input  logic        core6_req_valid,
  output logic        core6_req_ready,
  input  logic [63:0] core6_req_data,
  output logic        core6_snp_valid,
  input  logic        core6_snp_ready,
  output logic [63:0] core6_snp_data,
  input  logic        core6_rsp_valid,
  output logic        core6_rsp_ready,
  input  logic [63:0] core6_rsp_data,

  // core 7
  input  logic        core7_req_valid,
  output logic        core7_req_ready,
  input  logic [63:0] core7_req_data,
  output logic        core7_snp_valid,
  input  logic        core7_snp_ready,
  output logic [63:0] core7_snp_data,
  input  logic        core7_rsp_valid,
  output logic        core7_rsp_ready,
  input  logic [63:0] core7_rsp_data,

  // home port
  output logic        home_out_valid,
  input  logic        home_out_ready,
  output logic [63:0] home_out_data,
  input  logic        home_in_valid,
  output logic        home_in_ready,
  input  logic [63:0] home_in_data,

  // test
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic [19:0] test_scan_in,
  output logic [19:0] test_scan_out,
  input  logic        test_mbist_en,
  output logic        test_mbist_done,
  output logic        test_mbist_fail
);


  // clock, reset and port enable
  logic                         clock;
  logic                         bist_reset_n;
  logic                         func_reset_n;
  logic                         reset_request;
  logic                         ports_enable;

  // core ports
  logic [CORES-1:0][SLICES-1:0] request_target;
  logic [CORES-1:0][1:0]        request_opcode;
  logic [CORES-1:0][41:0]       request_line;
  logic [CORES-1:0]             request_take;
  logic [CORES-1:0]             snoop_space;
  logic [CORES-1:0]             snoop_write;
  logic [CORES-1:0][63:0]       snoop_message;
  logic [CORES-1:0][5:0]        snoop_source;
  logic [CORES-1:0]             departed_valid;
  logic [CORES-1:0][5:0]        departed_source;
  logic [CORES-1:0]             ack_valid;
  logic [CORES-1:0][6:0]        ack_id;
  logic [CORES-1:0]             ack_dirty;
  logic [CORES-1:0]             set_line_valid;
  logic [CORES-1:0]             set_line_last;
  logic [CORES-1:0]             set_line_line_valid;
  logic [CORES-1:0]             set_line_dirty;
  logic [CORES-1:0][41:0]       set_line_line;
  logic [CORES-1:0]             set_line_ready;

  // slice pins
  logic [SLICES-1:0]            slice_req_valid;
  logic [SLICES-1:0]            slice_req_ready;
  logic [SLICES-1:0][1:0]       slice_req_opcode;
  logic [SLICES-1:0][2:0]       slice_req_core;
  logic [SLICES-1:0][39:0]      slice_req_line;
  logic [SLICES-1:0]            cmd_valid;
  logic [SLICES-1:0][1:0]       cmd_snoop;
  logic [SLICES-1:0][7:0]       cmd_snoop_mask;
  logic [SLICES-1:0][31:0]      cmd_snoop_tag;
  logic [SLICES-1:0]            cmd_complete;
  logic [SLICES-1:0]            cmd_grant_unique;
  logic [SLICES-1:0][1:0]       cmd_opcode;
  logic [SLICES-1:0][2:0]       cmd_requester;
  logic [SLICES-1:0][31:0]      cmd_tag;
  logic [SLICES-1:0][7:0]       cmd_set;
  logic [SLICES-1:0][4:0]       cmd_slot;
  logic [SLICES-1:0]            err_valid;
  logic [SLICES-1:0][7:0]       err_set;
  logic [SLICES-1:0][3:0]       err_way;
  logic [SLICES-1:0][6:0]       err_syndrome;
  logic [SLICES-1:0]            err_corrected;
  logic [SLICES-1:0]            clr_valid;
  logic [SLICES-1:0][7:0]       clr_set;
  logic [SLICES-1:0]            slice_init_done;
  logic [SLICES-1:0]            slice_mbist_done;
  logic [SLICES-1:0]            slice_mbist_fail;

  // fan-out results
  logic [SLICES-1:0]            command_credit;
  logic [SLICES-1:0]            fanout_release_valid;
  logic [SLICES-1:0][7:0]       fanout_release_set;
  logic [SLICES-1:0]            delivered_valid;
  logic [SLICES-1:0][4:0]       delivered_slot;

  // tracker
  logic [1:0]                   complete_valid;
  logic [1:0][2:0]              complete_core;
  logic [1:0][63:0]             complete_message;
  logic [1:0]                   complete_parity;
  logic [1:0]                   complete_sent;
  logic [1:0][1:0]              complete_departed;
  logic [1:0]                   tracker_notice_valid;
  logic [1:0][63:0]             tracker_notice_message;
  logic [1:0][5:0]              tracker_notice_index;
  logic [1:0]                   tracker_notice_taken;
  logic [1:0]                   tracker_accepted_valid;
  logic [5:0]                   tracker_accepted_index;
  logic [SLICES-1:0]            tracker_release_valid;
  logic [SLICES-1:0][7:0]       tracker_release_set;
  logic [SLICES-1:0]            tracker_credit_valid;
  logic [SLICES-1:0][4:0]       tracker_credit_slot;

  // recovery
  logic                         log_valid;
  logic [20:0]                  log_entry;
  logic                         recovery_active;
  logic [CORES-1:0]             invalidate_pending;
  logic [63:0]                  invalidate_message;
  logic [CORES-1:0]             invalidate_taken;
  logic                         recovery_notice_valid;
  logic [63:0]                  recovery_notice_message;
  logic                         recovery_notice_taken;
  logic                         recovery_accepted;

  // home port and configuration
  logic                         home_request_valid;
  logic [39:0]                  home_request_data;
  logic                         home_request_take;
  logic                         read_valid;
  logic [63:0]                  read_message;
  logic                         read_taken;
  logic [SLICES-1:0]            inject_valid;
  logic                         inject_double;
  logic [5:0]                   inject_bit_a;
  logic [5:0]                   inject_bit_b;
  logic                         writeback_enable;

  // memory BIST of the shared memories
  logic                         bist_active;
  logic                         bist_regfile_read_enable;
  logic [5:0]                   bist_regfile_read_address;
  logic                         bist_regfile_write_enable;
  logic [5:0]                   bist_regfile_write_address;
  logic [63:0]                  bist_regfile_write_data;
  logic [1:0][63:0]             bist_regfile_read_data;
  logic                         bist_log_enable;
  logic                         bist_log_write_enable;
  logic [5:0]                   bist_log_address;
  logic [27:0]                  bist_log_write_data;
  logic [27:0]                  bist_log_read_data;
  logic [15:0]                  slice_scan_in;
  logic [15:0]                  slice_scan_out;

  // clock selection
  sf_clock_mux u_clock_mux (
    .clk       (clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clock)
  );

  // reset registers
  sf_reset u_reset (
    .clk             (clock),
    .rst_n           (rst_n),
    .mbist_en        (test_mbist_en),
    .slice_init_done (slice_init_done),
    .bist_reset_n    (bist_reset_n),
    .func_reset_n    (func_reset_n),
    .reset_request   (reset_request),
    .ports_enable    (ports_enable)
  );

  // core ports
  sf_core_port u_core0 (
    .clk                 (clock),
    .reset_n             (func_reset_n),
    .reset_request       (reset_request),
    .test_enable         (test_scan_en),
    .enable              (ports_enable),
    .req_valid           (core0_req_valid),
    .req_ready           (core0_req_ready),
    .req_data            (core0_req_data),
    .snp_valid           (core0_snp_valid),
    .snp_ready           (core0_snp_ready),
    .snp_data            (core0_snp_data),
    .rsp_valid           (core0_rsp_valid),
    .rsp_ready           (core0_rsp_ready),
    .rsp_data            (core0_rsp_data),
    .request_target      (request_target[0]),
    .request_opcode      (request_opcode[0]),
    .request_line        (request_line[0]),
    .request_take        (request_take[0]),
    .snoop_space         (snoop_space[0]),
    .snoop_write         (snoop_write[0]),
    .snoop_message       (snoop_message[0]),
    .snoop_source        (snoop_source[0]),
    .departed_valid      (departed_valid[0]),
    .departed_source     (departed_source[0]),
    .ack_valid           (ack_valid[0]),
    .ack_id              (ack_id[0]),
    .ack_dirty           (ack_dirty[0]),
    .set_line_valid      (set_line_valid[0]),
    .set_line_last       (set_line_last[0]),
    .set_line_line_valid (set_line_line_valid[0]),
    .set_line_dirty      (set_line_dirty[0]),
    .set_line_line       (set_line_line[0]),
    .set_line_ready      (set_line_ready[0])
  );

  sf_core_port u_core1 (
    .clk                 (clock),
    .reset_n             (func_reset_n),
    .reset_request       (reset_request),
    .test_enable         (test_scan_en),
    .enable              (ports_enable),
    .req_valid           (core1_req_valid),
    .req_ready           (core1_req_ready),
    .req_data            (core1_req_data),
    .snp_valid           (core1_snp_valid),
    .snp_ready           (core1_snp_ready),
    .snp_data            (core1_snp_data),
    .rsp_valid           (core1_rsp_valid),
    .rsp_ready           (core1_rsp_ready),
    .rsp_data            (core1_rsp_data),
    .request_target      (request_target[1]),
    .request_opcode      (request_opcode[1]),
    .request_line        (request_line[1]),
    .request_take        (request_take[1]),
    .snoop_space         (snoop_space[1]),
    .snoop_write         (snoop_write[1]),
    .snoop_message       (snoop_message[1]),
    .snoop_source        (snoop_source[1]),
    .departed_valid      (departed_valid[1]),
    .departed_source     (departed_source[1]),
    .ack_valid           (ack_valid[1]),
    .ack_id              (ack_id[1]),
    .ack_dirty           (ack_dirty[1]),
    .set_line_valid      (set_line_valid[1]),
    .set_line_last       (set_line_last[1]),
    .set_line_line_valid (set_line_line_valid[1]),
    .set_line_dirty      (set_line_dirty[1]),
    .set_line_line       (set_line_line[1]),
    .set_line_ready      (set_line_ready[1])
  );

  sf_core_port u_core2 (
    .clk                 (clock),
    .reset_n             (func_reset_n),
    .reset_request       (reset_request),
    .test_enable         (test_scan_en),
    .enable              (ports_enable),
    .req_valid           (core2_req_valid),
    .req_ready           (core2_req_ready),
    .req_data            (core2_req_data),
    .snp_valid           (core2_snp_valid),
    .snp_ready           (core2_snp_ready),
    .snp_data            (core2_snp_data),
    .rsp_valid           (core2_rsp_valid),
    .rsp_ready           (core2_rsp_ready),
    .rsp_data            (core2_rsp_data),
    .request_target      (request_target[2]),
    .request_opcode      (request_opcode[2]),
    .request_line        (request_line[2]),
    .request_take        (request_take[2]),
    .snoop_space         (snoop_space[2]),
    .snoop_write         (snoop_write[2]),
    .snoop_message       (snoop_message[2]),
    .snoop_source        (snoop_source[2]),
    .departed_valid      (departed_valid[2]),
    .departed_source     (departed_source[2]),
    .ack_valid           (ack_valid[2]),
    .ack_id              (ack_id[2]),
    .ack_dirty           (ack_dirty[2]),
    .set_line_valid      (set_line_valid[2]),
    .set_line_last       (set_line_last[2]),
    .set_line_line_valid (set_line_line_valid[2]),
    .set_line_dirty      (set_line_dirty[2]),
    .set_line_line       (set_line_line[2]),
    .set_line_ready      (set_line_ready[2])
  );

  sf_core_port u_core3 (
    .clk                 (clock),
    .reset_n             (func_reset_n),
    .reset_request       (reset_request),
    .test_enable         (test_scan_en),
    .enable              (ports_enable),
    .req_valid           (core3_req_valid),
    .req_ready           (core3_req_ready),
    .req_data            (core3_req_data),
    .snp_valid           (core3_snp_valid),
    .snp_ready           (core3_snp_ready),
    .snp_data            (core3_snp_data),
    .rsp_valid           (core3_rsp_valid),
    .rsp_ready           (core3_rsp_ready),
    .rsp_data            (core3_rsp_data),
    .request_target      (request_target[3]),
    .request_opcode      (request_opcode[3]),
    .request_line        (request_line[3]),
    .request_take        (request_take[3]),
    .snoop_space         (snoop_space[3]),
    .snoop_write         (snoop_write[3]),
    .snoop_message       (snoop_message[3]),
    .snoop_source        (snoop_source[3]),
    .departed_valid      (departed_valid[3]),
    .departed_source     (departed_source[3]),
    .ack_valid           (ack_valid[3]),
    .ack_id              (ack_id[3]),
    .ack_dirty           (ack_dirty[3]),
    .set_line_valid      (set_line_valid[3]),
    .set_line_last       (set_line_last[3]),
    .set_line_line_valid (set_line_line_valid[3]),
    .set_line_dirty      (set_line_dirty[3]),
    .set_line_line       (set_line_line[3]),
    .set_line_ready      (set_line_ready[3])
  );

  sf_core_port u_core4 (
    .clk                 (clock),
    .reset_n             (func_reset_n),
    .reset_request       (reset_request),
    .test_enable         (test_scan_en),
    .enable              (ports_enable),
    .req_valid           (core4_req_valid),
    .req_ready           (core4_req_ready),
    .req_data            (core4_req_data),
    .snp_valid           (core4_snp_valid),
    .snp_ready           (core4_snp_ready),
    .snp_data            (core4_snp_data),
    .rsp_valid           (core4_rsp_valid),
    .rsp_ready           (core4_rsp_ready),
    .rsp_data            (core4_rsp_data),
    .request_target      (request_target[4]),
    .request_opcode      (request_opcode[4]),
    .request_line        (request_line[4]),
    .request_take        (request_take[4]),
    .snoop_space         (snoop_space[4]),
    .snoop_write         (snoop_write[4]),
    .snoop_message       (snoop_message[4]),
    .snoop_source        (snoop_source[4]),
    .departed_valid      (departed_valid[4]),
    .departed_source     (departed_source[4]),
    .ack_valid           (ack_valid[4]),
    .ack_id              (ack_id[4]),
    .ack_dirty           (ack_dirty[4]),
    .set_line_valid      (set_line_valid[4]),
    .set_line_last       (set_line_last[4]),
    .set_line_line_valid (set_line_line_valid[4]),
    .set_line_dirty      (set_line_dirty[4]),
    .set_line_line       (set_line_line[4]),
    .set_line_ready      (set_line_ready[4])
  );

  sf_core_port u_core5 (
    .clk                 (clock),
    .reset_n             (func_reset_n),
    .reset_request       (reset_request),
    .test_enable         (test_scan_en),
    .enable              (ports_enable),
    .req_valid           (core5_req_valid),
    .req_ready           (core5_req_ready),
    .req_data            (core5_req_data),
    .snp_valid           (core5_snp_valid),
    .snp_ready           (core5_snp_ready),
    .snp_data            (core5_snp_data),
    .rsp_valid           (core5_rsp_valid),
    .rsp_ready           (core5_rsp_ready),
    .rsp_data            (core5_rsp_data),
    .request_target      (request_target[5]),
    .request_opcode      (request_opcode[5]),
    .request_line        (request_line[5]),
    .request_take        (request_take[5]),
    .snoop_space         (snoop_space[5]),
    .snoop_write         (snoop_write[5]),
    .snoop_message       (snoop_message[5]),
    .snoop_source        (snoop_source[5]),
    .departed_valid      (departed_valid[5]),
    .departed_source     (departed_source[5]),
    .ack_valid           (ack_valid[5]),
    .ack_id              (ack_id[5]),
    .ack_dirty           (ack_dirty[5]),
    .set_line_valid      (set_line_valid[5]),
    .set_line_last       (set_line_last[5]),
    .set_line_line_valid (set_line_line_valid[5]),
    .set_line_dirty      (set_line_dirty[5]),
    .set_line_line       (set_line_line[5]),
    .set_line_ready      (set_line_ready[5])
  );

  sf_core_port u_core6 (
    .clk                 (clock),
    .reset_n             (func_reset_n),
    .reset_request       (reset_request),
    .test_enable         (test_scan_en),
    .enable              (ports_enable),
    .req_valid           (core6_req_valid),
    .req_ready           (core6_req_ready),
    .req_data            (core6_req_data),
    .snp_valid           (core6_snp_valid),
    .snp_ready           (core6_snp_ready),
    .snp_data            (core6_snp_data),
    .rsp_valid           (core6_rsp_valid),
    .rsp_ready           (core6_rsp_ready),
    .rsp_data            (core6_rsp_data),
    .request_target      (request_target[6]),
    .request_opcode      (request_opcode[6]),
    .request_line        (request_line[6]),
    .request_take        (request_take[6]),
    .snoop_space         (snoop_space[6]),
    .snoop_write         (snoop_write[6]),
    .snoop_message       (snoop_message[6]),
    .snoop_source        (snoop_source[6]),
    .departed_valid      (departed_valid[6]),
    .departed_source     (departed_source[6]),
    .ack_valid           (ack_valid[6]),
    .ack_id              (ack_id[6]),
    .ack_dirty           (ack_dirty[6]),
    .set_line_valid      (set_line_valid[6]),
    .set_line_last       (set_line_last[6]),
    .set_line_line_valid (set_line_line_valid[6]),
    .set_line_dirty      (set_line_dirty[6]),
    .set_line_line       (set_line_line[6]),
    .set_line_ready      (set_line_ready[6])
  );

  sf_core_port u_core7 (
    .clk                 (clock),
    .reset_n             (func_reset_n),
    .reset_request       (reset_request),
    .test_enable         (test_scan_en),
    .enable              (ports_enable),
    .req_valid           (core7_req_valid),
    .req_ready           (core7_req_ready),
    .req_data            (core7_req_data),
    .snp_valid           (core7_snp_valid),
    .snp_ready           (core7_snp_ready),
    .snp_data            (core7_snp_data),
    .rsp_valid           (core7_rsp_valid),
    .rsp_ready           (core7_rsp_ready),
    .rsp_data            (core7_rsp_data),
    .request_target      (request_target[7]),
    .request_opcode      (request_opcode[7]),
    .request_line        (request_line[7]),
    .request_take        (request_take[7]),
    .snoop_space         (snoop_space[7]),
    .snoop_write         (snoop_write[7]),
    .snoop_message       (snoop_message[7]),
    .snoop_source        (snoop_source[7]),
    .departed_valid      (departed_valid[7]),
    .departed_source     (departed_source[7]),
    .ack_valid           (ack_valid[7]),
    .ack_id              (ack_id[7]),
    .ack_dirty           (ack_dirty[7]),
    .set_line_valid      (set_line_valid[7]),
    .set_line_last       (set_line_last[7]),
    .set_line_line_valid (set_line_line_valid[7]),
    .set_line_dirty      (set_line_dirty[7]),
    .set_line_line       (set_line_line[7]),
    .set_line_ready      (set_line_ready[7])
  );

  // requests into the slices' queues
  sf_crossbar u_crossbar (
    .clk            (clock),
    .reset_n        (func_reset_n),
    .request_target (request_target),
    .request_opcode (request_opcode),
    .request_line   (request_line),
    .request_take   (request_take),
    .slice_valid    (slice_req_valid),
    .slice_ready    (slice_req_ready),
    .slice_opcode   (slice_req_opcode),
    .slice_core     (slice_req_core),
    .slice_line     (slice_req_line)
  );

  // slices
  sf_slice u_slice0 (
    .clk                  (clock),
    .rst_n                (bist_reset_n),
    .slot_phase           (1'b0),
    .req_valid            (slice_req_valid[0]),
    .req_ready            (slice_req_ready[0]),
    .req_opcode           (slice_req_opcode[0]),
    .req_core             (slice_req_core[0]),
    .req_line             (slice_req_line[0]),
    .cmd_valid            (cmd_valid[0]),
    .cmd_snoop            (cmd_snoop[0]),
    .cmd_snoop_mask       (cmd_snoop_mask[0]),
    .cmd_snoop_tag        (cmd_snoop_tag[0]),
    .cmd_complete         (cmd_complete[0]),
    .cmd_grant_unique     (cmd_grant_unique[0]),
    .cmd_opcode           (cmd_opcode[0]),
    .cmd_requester        (cmd_requester[0]),
    .cmd_tag              (cmd_tag[0]),
    .cmd_set              (cmd_set[0]),
    .cmd_slot             (cmd_slot[0]),
    .rel_valid            ({tracker_release_valid[0], fanout_release_valid[0]}),
    .rel_set              ({tracker_release_set[0], fanout_release_set[0]}),
    .err_valid            (err_valid[0]),
    .err_set              (err_set[0]),
    .err_way              (err_way[0]),
    .err_syndrome         (err_syndrome[0]),
    .err_corrected        (err_corrected[0]),
    .clr_valid            (clr_valid[0]),
    .clr_set              (clr_set[0]),
    .cfg_inject_valid     (inject_valid[0]),
    .cfg_inject_double    (inject_double),
    .cfg_inject_bit_a     (inject_bit_a),
    .cfg_inject_bit_b     (inject_bit_b),
    .cfg_writeback_enable (writeback_enable),
    .credit_command_valid (command_credit[0]),
    .credit_tracker_valid (tracker_credit_valid[0]),
    .credit_tracker_slot  (tracker_credit_slot[0]),
    .init_done            (slice_init_done[0]),
    .scan_en              (test_scan_en),
    .scan_in              (slice_scan_in[3:0]),
    .scan_out             (slice_scan_out[3:0]),
    .mbist_en             (test_mbist_en),
    .mbist_done           (slice_mbist_done[0]),
    .mbist_fail           (slice_mbist_fail[0])
  );

  sf_slice u_slice1 (
    .clk                  (clock),
    .rst_n                (bist_reset_n),
    .slot_phase           (1'b1),
    .req_valid            (slice_req_valid[1]),
    .req_ready            (slice_req_ready[1]),
    .req_opcode           (slice_req_opcode[1]),
    .req_core             (slice_req_core[1]),
    .req_line             (slice_req_line[1]),
    .cmd_valid            (cmd_valid[1]),
    .cmd_snoop            (cmd_snoop[1]),
    .cmd_snoop_mask       (cmd_snoop_mask[1]),
    .cmd_snoop_tag        (cmd_snoop_tag[1]),
    .cmd_complete         (cmd_complete[1]),
    .cmd_grant_unique     (cmd_grant_unique[1]),
    .cmd_opcode           (cmd_opcode[1]),
    .cmd_requester        (cmd_requester[1]),
    .cmd_tag              (cmd_tag[1]),
    .cmd_set              (cmd_set[1]),
    .cmd_slot             (cmd_slot[1]),
    .rel_valid            ({tracker_release_valid[1], fanout_release_valid[1]}),
    .rel_set              ({tracker_release_set[1], fanout_release_set[1]}),
    .err_valid            (err_valid[1]),
    .err_set              (err_set[1]),
    .err_way              (err_way[1]),
    .err_syndrome         (err_syndrome[1]),
    .err_corrected        (err_corrected[1]),
    .clr_valid            (clr_valid[1]),
    .clr_set              (clr_set[1]),
    .cfg_inject_valid     (inject_valid[1]),
    .cfg_inject_double    (inject_double),
    .cfg_inject_bit_a     (inject_bit_a),
    .cfg_inject_bit_b     (inject_bit_b),
    .cfg_writeback_enable (writeback_enable),
    .credit_command_valid (command_credit[1]),
    .credit_tracker_valid (tracker_credit_valid[1]),
    .credit_tracker_slot  (tracker_credit_slot[1]),
    .init_done            (slice_init_done[1]),
    .scan_en              (test_scan_en),
    .scan_in              (slice_scan_in[7:4]),
    .scan_out             (slice_scan_out[7:4]),
    .mbist_en             (test_mbist_en),
    .mbist_done           (slice_mbist_done[1]),
    .mbist_fail           (slice_mbist_fail[1])
  );

  sf_slice u_slice2 (
    .clk                  (clock),
    .rst_n                (bist_reset_n),
    .slot_phase           (1'b0),
    .req_valid            (slice_req_valid[2]),
    .req_ready            (slice_req_ready[2]),
    .req_opcode           (slice_req_opcode[2]),
    .req_core             (slice_req_core[2]),
    .req_line             (slice_req_line[2]),
    .cmd_valid            (cmd_valid[2]),
    .cmd_snoop            (cmd_snoop[2]),
    .cmd_snoop_mask       (cmd_snoop_mask[2]),
    .cmd_snoop_tag        (cmd_snoop_tag[2]),
    .cmd_complete         (cmd_complete[2]),
    .cmd_grant_unique     (cmd_grant_unique[2]),
    .cmd_opcode           (cmd_opcode[2]),
    .cmd_requester        (cmd_requester[2]),
    .cmd_tag              (cmd_tag[2]),
    .cmd_set              (cmd_set[2]),
    .cmd_slot             (cmd_slot[2]),
    .rel_valid            ({tracker_release_valid[2], fanout_release_valid[2]}),
    .rel_set              ({tracker_release_set[2], fanout_release_set[2]}),
    .err_valid            (err_valid[2]),
    .err_set              (err_set[2]),
    .err_way              (err_way[2]),
    .err_syndrome         (err_syndrome[2]),
    .err_corrected        (err_corrected[2]),
    .clr_valid            (clr_valid[2]),
    .clr_set              (clr_set[2]),
    .cfg_inject_valid     (inject_valid[2]),
    .cfg_inject_double    (inject_double),
    .cfg_inject_bit_a     (inject_bit_a),
    .cfg_inject_bit_b     (inject_bit_b),
    .cfg_writeback_enable (writeback_enable),
    .credit_command_valid (command_credit[2]),
    .credit_tracker_valid (tracker_credit_valid[2]),
    .credit_tracker_slot  (tracker_credit_slot[2]),
    .init_done            (slice_init_done[2]),
    .scan_en              (test_scan_en),
    .scan_in              (slice_scan_in[11:8]),
    .scan_out             (slice_scan_out[11:8]),
    .mbist_en             (test_mbist_en),
    .mbist_done           (slice_mbist_done[2]),
    .mbist_fail           (slice_mbist_fail[2])
  );

  sf_slice u_slice3 (
    .clk                  (clock),
    .rst_n                (bist_reset_n),
    .slot_phase           (1'b1),
    .req_valid            (slice_req_valid[3]),
    .req_ready            (slice_req_ready[3]),
    .req_opcode           (slice_req_opcode[3]),
    .req_core             (slice_req_core[3]),
    .req_line             (slice_req_line[3]),
    .cmd_valid            (cmd_valid[3]),
    .cmd_snoop            (cmd_snoop[3]),
    .cmd_snoop_mask       (cmd_snoop_mask[3]),
    .cmd_snoop_tag        (cmd_snoop_tag[3]),
    .cmd_complete         (cmd_complete[3]),
    .cmd_grant_unique     (cmd_grant_unique[3]),
    .cmd_opcode           (cmd_opcode[3]),
    .cmd_requester        (cmd_requester[3]),
    .cmd_tag              (cmd_tag[3]),
    .cmd_set              (cmd_set[3]),
    .cmd_slot             (cmd_slot[3]),
    .rel_valid            ({tracker_release_valid[3], fanout_release_valid[3]}),
    .rel_set              ({tracker_release_set[3], fanout_release_set[3]}),
    .err_valid            (err_valid[3]),
    .err_set              (err_set[3]),
    .err_way              (err_way[3]),
    .err_syndrome         (err_syndrome[3]),
    .err_corrected        (err_corrected[3]),
    .clr_valid            (clr_valid[3]),
    .clr_set              (clr_set[3]),
    .cfg_inject_valid     (inject_valid[3]),
    .cfg_inject_double    (inject_double),
    .cfg_inject_bit_a     (inject_bit_a),
    .cfg_inject_bit_b     (inject_bit_b),
    .cfg_writeback_enable (writeback_enable),
    .credit_command_valid (command_credit[3]),
    .credit_tracker_valid (tracker_credit_valid[3]),
    .credit_tracker_slot  (tracker_credit_slot[3]),
    .init_done            (slice_init_done[3]),
    .scan_en              (test_scan_en),
    .scan_in              (slice_scan_in[15:12]),
    .scan_out             (slice_scan_out[15:12]),
    .mbist_en             (test_mbist_en),
    .mbist_done           (slice_mbist_done[3]),
    .mbist_fail           (slice_mbist_fail[3])
  );

  // Hold the slices' scan inputs and the scan outputs low outside scan shift. In the func and mbist
  // modes they carry no function, and the slices' timing views would otherwise time them across the
  // die against the fabric clock.
  assign slice_scan_in = test_scan_in[15:0] & {16{test_scan_en}};
  assign test_scan_out[15:0] = slice_scan_out & {16{test_scan_en}};

  // the flow stitches the top's own chains and gates their outputs the same way
  assign test_scan_out[19:16] = 4'd0;

  // snoops and Completes to the cores
  sf_snoop_fanout u_snoop_fanout (
    .clk                (clock),
    .reset_n            (func_reset_n),
    .test_enable        (test_scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_snoop          (cmd_snoop),
    .cmd_snoop_mask     (cmd_snoop_mask),
    .cmd_snoop_tag      (cmd_snoop_tag),
    .cmd_complete       (cmd_complete),
    .cmd_grant_unique   (cmd_grant_unique),
    .cmd_opcode         (cmd_opcode),
    .cmd_requester      (cmd_requester),
    .cmd_tag            (cmd_tag),
    .cmd_set            (cmd_set),
    .cmd_slot           (cmd_slot),
    .credit_valid       (command_credit),
    .release_valid      (fanout_release_valid),
    .release_set        (fanout_release_set),
    .delivered_valid    (delivered_valid),
    .delivered_slot     (delivered_slot),
    .complete_valid     (complete_valid),
    .complete_core      (complete_core),
    .complete_message   (complete_message),
    .complete_parity    (complete_parity),
    .complete_sent      (complete_sent),
    .complete_departed  (complete_departed),
    .invalidate_pending (invalidate_pending),
    .invalidate_message (invalidate_message),
    .invalidate_taken   (invalidate_taken),
    .snoop_space        (snoop_space),
    .snoop_write        (snoop_write),
    .snoop_message      (snoop_message),
    .snoop_source       (snoop_source),
    .departed_valid     (departed_valid),
    .departed_source    (departed_source)
  );

  // acknowledgement collection
  sf_tracker u_tracker (
    .clk                (clock),
    .reset_n            (func_reset_n),
    .test_enable        (test_scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_snoop          (cmd_snoop),
    .cmd_snoop_mask     (cmd_snoop_mask),
    .cmd_snoop_tag      (cmd_snoop_tag),
    .cmd_complete       (cmd_complete),
    .cmd_grant_unique   (cmd_grant_unique),
    .cmd_opcode         (cmd_opcode),
    .cmd_requester      (cmd_requester),
    .cmd_set            (cmd_set),
    .cmd_slot           (cmd_slot),
    .ack_valid          (ack_valid),
    .ack_id             (ack_id),
    .ack_dirty          (ack_dirty),
    .delivered_valid    (delivered_valid),
    .delivered_slot     (delivered_slot),
    .complete_valid     (complete_valid),
    .complete_core      (complete_core),
    .complete_message   (complete_message),
    .complete_parity    (complete_parity),
    .complete_sent      (complete_sent),
    .complete_departed  (complete_departed),
    .notice_valid       (tracker_notice_valid),
    .notice_message     (tracker_notice_message),
    .notice_index       (tracker_notice_index),
    .notice_taken       (tracker_notice_taken),
    .accepted_valid     (tracker_accepted_valid),
    .accepted_index     (tracker_accepted_index),
    .release_valid      (tracker_release_valid),
    .release_set        (tracker_release_set),
    .credit_valid       (tracker_credit_valid),
    .credit_slot        (tracker_credit_slot),
    .bist_active        (bist_active),
    .bist_read_enable   (bist_regfile_read_enable),
    .bist_read_address  (bist_regfile_read_address),
    .bist_write_enable  (bist_regfile_write_enable),
    .bist_write_address (bist_regfile_write_address),
    .bist_write_data    (bist_regfile_write_data),
    .bist_read_data     (bist_regfile_read_data)
  );

  // recovery of uncorrectable entries
  sf_recovery u_recovery (
    .clk                 (clock),
    .reset_n             (func_reset_n),
    .test_enable         (test_scan_en),
    .err_valid           (err_valid),
    .err_set             (err_set),
    .err_way             (err_way),
    .err_syndrome        (err_syndrome),
    .clr_valid           (clr_valid),
    .clr_set             (clr_set),
    .log_valid           (log_valid),
    .log_entry           (log_entry),
    .active              (recovery_active),
    .invalidate_pending  (invalidate_pending),
    .invalidate_message  (invalidate_message),
    .invalidate_taken    (invalidate_taken),
    .set_line_valid      (set_line_valid),
    .set_line_last       (set_line_last),
    .set_line_line_valid (set_line_line_valid),
    .set_line_dirty      (set_line_dirty),
    .set_line_line       (set_line_line),
    .set_line_ready      (set_line_ready),
    .notice_valid        (recovery_notice_valid),
    .notice_message      (recovery_notice_message),
    .notice_taken        (recovery_notice_taken),
    .notice_accepted     (recovery_accepted)
  );

  // home port
  sf_home_port u_home_port (
    .clk                     (clock),
    .reset_n                 (func_reset_n),
    .reset_request           (reset_request),
    .test_enable             (test_scan_en),
    .enable                  (ports_enable),
    .home_out_valid          (home_out_valid),
    .home_out_ready          (home_out_ready),
    .home_out_data           (home_out_data),
    .home_in_valid           (home_in_valid),
    .home_in_ready           (home_in_ready),
    .home_in_data            (home_in_data),
    .tracker_notice_valid    (tracker_notice_valid),
    .tracker_notice_message  (tracker_notice_message),
    .tracker_notice_index    (tracker_notice_index),
    .tracker_notice_taken    (tracker_notice_taken),
    .tracker_accepted_valid  (tracker_accepted_valid),
    .tracker_accepted_index  (tracker_accepted_index),
    .recovery_notice_valid   (recovery_notice_valid),
    .recovery_notice_message (recovery_notice_message),
    .recovery_notice_taken   (recovery_notice_taken),
    .recovery_accepted       (recovery_accepted),
    .read_valid              (read_valid),
    .read_message            (read_message),
    .read_taken              (read_taken),
    .request_valid           (home_request_valid),
    .request_data            (home_request_data),
    .request_take            (home_request_take)
  );

  // configuration registers and error log
  sf_config u_config (
    .clk               (clock),
    .reset_n           (func_reset_n),
    .request_valid     (home_request_valid),
    .request_data      (home_request_data),
    .request_take      (home_request_take),
    .read_valid        (read_valid),
    .read_message      (read_message),
    .read_taken        (read_taken),
    .log_valid         (log_valid),
    .log_entry         (log_entry),
    .corrected         (err_corrected),
    .init_done         (ports_enable),
    .recovery_active   (recovery_active),
    .inject_valid      (inject_valid),
    .inject_double     (inject_double),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .writeback_enable  (writeback_enable),
    .bist_active       (bist_active),
    .bist_enable       (bist_log_enable),
    .bist_write_enable (bist_log_write_enable),
    .bist_address      (bist_log_address),
    .bist_write_data   (bist_log_write_data),
    .log_read_data     (bist_log_read_data)
  );

  // memory BIST of the tracker and log memories
  sf_top_mbist u_top_mbist (
    .clk                   (clock),
    .reset_n               (bist_reset_n),
    .mbist_en              (test_mbist_en),
    .slice_done            (slice_mbist_done),
    .slice_fail            (slice_mbist_fail),
    .active                (bist_active),
    .regfile_read_enable   (bist_regfile_read_enable),
    .regfile_read_address  (bist_regfile_read_address),
    .regfile_write_enable  (bist_regfile_write_enable),
    .regfile_write_address (bist_regfile_write_address),
    .regfile_write_data    (bist_regfile_write_data),
    .regfile_read_data     (bist_regfile_read_data),
    .log_enable            (bist_log_enable),
    .log_write_enable      (bist_log_write_enable),
    .log_address           (bist_log_address),
    .log_write_data        (bist_log_write_data),
    .log_read_data         (bist_log_read_data),
    .mbist_done            (test_mbist_done),
    .mbist_fail            (test_mbist_fail)
  );

endmodule
