// Four-state check of the slice's control outputs

`timescale 1ns/1ps

module xprop_slice_tb;

`include "tests/netlist/xprop_common.svh"

  localparam integer INIT_LIMIT = 1000;
  localparam integer DRAIN_LIMIT = 1000;
  localparam integer REQUESTS = 8;

  reg         req_valid = 1'b0;
  wire        req_ready;
  reg  [1:0]  req_opcode = 2'b0;
  reg  [2:0]  req_core = 3'b0;
  reg  [39:0] req_line = 40'b0;
  wire        cmd_valid;
  wire [1:0]  cmd_snoop;
  wire [7:0]  cmd_snoop_mask;
  wire [31:0] cmd_snoop_tag;
  wire        cmd_complete;
  wire        cmd_grant_unique;
  wire [1:0]  cmd_opcode;
  wire [2:0]  cmd_requester;
  wire [31:0] cmd_tag;
  wire [7:0]  cmd_set;
  wire [4:0]  cmd_slot;
  reg  [1:0]  rel_valid = 2'b0;
  reg  [15:0] rel_set = 16'b0;
  wire        err_valid;
  wire [7:0]  err_set;
  wire [3:0]  err_way;
  wire [6:0]  err_syndrome;
  wire        err_corrected;
  reg         credit_command_valid = 1'b0;
  reg         credit_tracker_valid = 1'b0;
  reg  [4:0]  credit_tracker_slot = 5'b0;
  wire        init_done;
  wire [3:0]  scan_out;
  wire        mbist_done;
  wire        mbist_fail;

  sf_slice dut (
    .slot_phase           (1'b0),
    .clr_valid            (1'b0),
    .clr_set              (8'b0),
    .cfg_inject_valid     (1'b0),
    .cfg_inject_double    (1'b0),
    .cfg_inject_bit_a     (6'b0),
    .cfg_inject_bit_b     (6'b0),
    .cfg_writeback_enable (1'b1),
    .scan_en              (1'b0),
    .scan_in              (4'b0),
    .mbist_en             (1'b0),
    .*
  );

  task report_unknown(input [8*24-1:0] name, input [63:0] value, inout integer count);
    begin
      if (count < REPORT_LIMIT)
        $display("ERROR cycle %0d: %0s is %0b", cycle, name, value);
      count = count + 1;
    end
  endtask

  // Check the control outputs, and the fields that a valid command or report carries
  always @(negedge clk) begin
    if (rst_n) begin
      if (^req_ready === 1'bx)
        report_unknown("req_ready", req_ready, unknown_control);
      if (^cmd_valid === 1'bx)
        report_unknown("cmd_valid", cmd_valid, unknown_control);
      if (^err_valid === 1'bx)
        report_unknown("err_valid", err_valid, unknown_control);
      if (^err_corrected === 1'bx)
        report_unknown("err_corrected", err_corrected, unknown_control);
      if (^init_done === 1'bx)
        report_unknown("init_done", init_done, unknown_control);
      if (^mbist_done === 1'bx)
        report_unknown("mbist_done", mbist_done, unknown_control);
      if (^mbist_fail === 1'bx)
        report_unknown("mbist_fail", mbist_fail, unknown_control);
      if (cmd_valid === 1'b1 && ^{cmd_snoop, cmd_complete, cmd_grant_unique, cmd_opcode, cmd_requester, cmd_tag,
                                  cmd_set} === 1'bx)
        report_unknown("command", {cmd_snoop, cmd_complete, cmd_grant_unique, cmd_opcode, cmd_requester, cmd_set},
                       unknown_payload);
      if (cmd_valid === 1'b1 && cmd_snoop !== 2'd0 && ^{cmd_snoop_mask, cmd_snoop_tag, cmd_slot} === 1'bx)
        report_unknown("snoop fields", {cmd_snoop_mask, cmd_snoop_tag, cmd_slot}, unknown_payload);
      if (err_valid === 1'b1 && ^{err_set, err_way, err_syndrome} === 1'bx)
        report_unknown("error report", {err_set, err_way, err_syndrome}, unknown_payload);
    end
  end

  // Return each command's credit, and release its set, as the top would some cycles later
  reg [15:0] owed [0:63];
  integer    owed_count = 0;
  integer    commands = 0;
  integer    slot;

  always @(posedge clk) begin : settle
    integer index;
    reg [15:0] entry;
    if (cmd_valid === 1'b1) begin
      commands = commands + 1;
      owed[owed_count] = {cmd_snoop != 2'd0, cmd_slot, 2'b0, cmd_set};
      owed_count = owed_count + 1;
    end
    #0.1;
    credit_command_valid <= 1'b0;
    credit_tracker_valid <= 1'b0;
    rel_valid <= 2'b0;
    if (owed_count > 0 && cycle % 6 == 0) begin
      entry = owed[0];
      credit_command_valid <= 1'b1;
      if (entry[15]) begin
        credit_tracker_valid <= 1'b1;
        credit_tracker_slot <= entry[14:10];
        rel_valid <= 2'b10;
        rel_set <= {entry[7:0], 8'b0};
      end
      else begin
        rel_valid <= 2'b01;
        rel_set <= {8'b0, entry[7:0]};
      end
      for (index = 1; index < owed_count; index = index + 1)
        owed[index - 1] = owed[index];
      owed_count = owed_count - 1;
    end
  end

  task automatic send_request(input [2:0] core, input [1:0] opcode, input [31:0] tag, input [7:0] set);
    begin
      @(negedge clk);
      req_valid = 1'b1;
      req_core = core;
      req_opcode = opcode;
      req_line = {tag, set};
      `XPROP_HOLD(req_valid, req_ready)
    end
  endtask

  initial begin
    release_reset;

    `XPROP_WAIT(init_done !== 1'b1, INIT_LIMIT)
    if (init_done !== 1'b1)
      $display("ERROR init_done did not rise within %0d cycles", INIT_LIMIT);
    else
      $display("xprop: init_done after %0d cycles", wait_cycles);
    repeat (20) @(posedge clk);

    // Misses, hits, an upgrade that snoops two sharers and evictions
    $display("xprop: %0d requests", REQUESTS);
    send_request(3'd0, 2'd0, 32'h1234, 8'd5);
    send_request(3'd1, 2'd0, 32'h1234, 8'd5);
    send_request(3'd2, 2'd0, 32'h5678, 8'd9);
    send_request(3'd3, 2'd1, 32'h9abc, 8'd200);
    repeat (40) @(posedge clk);
    send_request(3'd4, 2'd1, 32'h1234, 8'd5);
    send_request(3'd2, 2'd2, 32'h5678, 8'd9);
    send_request(3'd3, 2'd3, 32'h9abc, 8'd200);
    send_request(3'd5, 2'd3, 32'h4444, 8'd9);

    `XPROP_WAIT(commands < REQUESTS || owed_count > 0, DRAIN_LIMIT)
    repeat (50) @(posedge clk);
    $display("xprop: %0d commands by cycle %0d", commands, cycle);
    if (commands != REQUESTS)
      $display("ERROR expected %0d commands", REQUESTS);
    finish_run("fields");
  end

endmodule
