// Recovery sequencer

module sf_recovery
  import sf_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     test_enable,

  // uncorrectable entry reports of the slices
  input  logic [SLICES-1:0]        err_valid,
  input  logic [SLICES-1:0][7:0]   err_set,
  input  logic [SLICES-1:0][3:0]   err_way,
  input  logic [SLICES-1:0][6:0]   err_syndrome,

  // clear and release orders to the slices
  output logic [SLICES-1:0]        clr_valid,
  output logic [SLICES-1:0][7:0]   clr_set,

  // error log entry: syndrome, way, set, slice
  output logic                     log_valid,
  output logic [20:0]              log_entry,
  output logic                     active,

  // SnpSetInvalidate through the fan-out
  output logic [CORES-1:0]         invalidate_pending,
  output logic [63:0]              invalidate_message,
  input  logic [CORES-1:0]         invalidate_taken,

  // SetLines from the core ports
  input  logic [CORES-1:0]         set_line_valid,
  input  logic [CORES-1:0]         set_line_last,
  input  logic [CORES-1:0]         set_line_line_valid,
  input  logic [CORES-1:0]         set_line_dirty,
  input  logic [CORES-1:0][41:0]   set_line_line,
  output logic [CORES-1:0]         set_line_ready,

  // poisoned RecallNotice to the home port
  output logic                     notice_valid,
  output logic [63:0]              notice_message,
  input  logic                     notice_taken,
  input  logic                     notice_accepted
);

  // waiting reports, one for each slice
  logic [SLICES-1:0]        report_valid;
  logic [SLICES-1:0][7:0]   report_set;
  logic [SLICES-1:0][3:0]   report_way;
  logic [SLICES-1:0][6:0]   report_syndrome;
  logic [SLICES-1:0]        report_grant;
  logic                     start;
  logic [1:0]               start_slice;

  // the recovery under way
  logic [1:0]               current;
  logic [CORES-1:0]         remaining;
  logic [CORES-1:0]         finished;
  logic                     done;

  // dirty SetLines waiting for their notice
  logic [CORES-1:0]         load;
  logic [CORES-1:0]         load_dirty;
  logic [CORES-1:0]         slot_valid;
  logic [CORES-1:0]         slot_valid_next;
  logic [CORES-1:0]         slot_last;
  logic [CORES-1:0][41:0]   slot_line;
  logic [CORES-1:0]         notice_grant;
  logic                     notice_waiting;
  logic                     notice_busy;
  logic                     notice_start;
  logic [2:0]               notice_core;
  logic [2:0]               notice_start_core;
  logic [CORES-1:0]         notice_done;

  // keep one report for each slice until its set is cleared
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!reset_n) begin
        report_valid[slice] <= 1'b0;
      end
      else if (err_valid[slice] & ~report_valid[slice]) begin
        report_valid[slice] <= 1'b1;
      end
      else if (done & (current == 2'(slice))) begin
        report_valid[slice] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (err_valid[slice] & ~report_valid[slice]) begin
        report_set[slice] <= err_set[slice];
        report_way[slice] <= err_way[slice];
        report_syndrome[slice] <= err_syndrome[slice];
      end
    end
  end

  // take the reports in turn, one at a time
  assign start = ~active & (|report_valid);

  sf_round_robin #(
    .WIDTH (SLICES)
  ) u_report_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (report_valid & {SLICES{~active}}),
    .advance (start),
    .grant   (report_grant)
  );

  always_comb begin
    start_slice = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (report_grant[slice]) begin
        start_slice = start_slice | 2'(slice);
      end
    end
  end

  // finish once every core has sent its last SetLine and every notice is accepted
  assign done = active
                & (remaining == '0)
                & (&finished)
                & (slot_valid == '0)
                & ~notice_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      remaining <= '0;
      finished <= '0;
      log_valid <= 1'b0;
      clr_valid <= '0;
    end
    else begin
      log_valid <= start;
      clr_valid <= '0;
      if (start) begin
        active <= 1'b1;
        remaining <= '1;
        finished <= '0;
      end
      else begin
        remaining <= remaining & ~invalidate_taken;
        finished <= finished | (load & ~load_dirty & set_line_last) | (notice_done & slot_last);
        if (done) begin
          active <= 1'b0;
          clr_valid[current] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current <= start_slice;
      log_entry <= {report_syndrome[start_slice], report_way[start_slice], report_set[start_slice], start_slice};
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_clear
    always_ff @(posedge clk) begin
      if (done & (current == 2'(slice))) begin
        clr_set[slice] <= report_set[slice];
      end
    end
  end

  // broadcast SnpSetInvalidate of the set to all eight cores
  assign invalidate_pending = remaining & {CORES{active}};

  always_comb begin
    invalidate_message = '0;
    invalidate_message[1:0] = SNP_SET_INVALIDATE;
    invalidate_message[7:6] = current;
    invalidate_message[15:8] = report_set[current];
  end

  // drop clean SetLines at once and hold a dirty one until its notice is accepted
  assign load = set_line_valid & set_line_ready & {CORES{active}};
  assign load_dirty = load & set_line_line_valid & set_line_dirty;
  assign slot_valid_next = (slot_valid & ~notice_done) | load_dirty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      set_line_ready <= '0;
    end
    else begin
      slot_valid <= slot_valid_next;
      set_line_ready <= ~slot_valid_next;
    end
  end

  for (genvar core = 0; core < CORES; core++) begin : g_slot
    logic        slot_clk;
    logic        stored_last;
    logic [41:0] stored_line;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_dirty[core]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_last <= set_line_last[core];
      stored_line <= set_line_line[core];
    end

    assign slot_last[core] = stored_last;
    assign slot_line[core] = stored_line;
  end

  // send one poisoned RecallNotice at a time
  assign notice_busy = notice_valid | notice_waiting;
  assign notice_start = ~notice_busy & (|slot_valid);

  sf_round_robin #(
    .WIDTH (CORES)
  ) u_notice_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (slot_valid & {CORES{~notice_busy}}),
    .advance (notice_start),
    .grant   (notice_grant)
  );

  always_comb begin
    notice_start_core = '0;
    for (int core = 0; core < CORES; core++) begin
      if (notice_grant[core]) begin
        notice_start_core = notice_start_core | 3'(core);
      end
    end
  end

  always_comb begin
    notice_done = '0;
    notice_done[notice_core] = notice_waiting & notice_accepted;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      notice_valid <= 1'b0;
      notice_waiting <= 1'b0;
    end
    else if (notice_start) begin
      notice_valid <= 1'b1;
    end
    else if (notice_valid & notice_taken) begin
      notice_valid <= 1'b0;
      notice_waiting <= 1'b1;
    end
    else if (notice_accepted) begin
      notice_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (notice_start) begin
      notice_core <= notice_start_core;
    end
  end

  always_comb begin
    notice_message = '0;
    notice_message[1:0] = HOME_RECALL_NOTICE;
    notice_message[47:6] = slot_line[notice_core];
    notice_message[50:48] = notice_core;
    notice_message[51] = 1'b1;
    notice_message[52] = 1'b1;
  end

endmodule
