// Four-state check of the top's control outputs

`timescale 1ns/1ps

`define XPROP_CORE(n) \
    .core``n``_req_valid (req_valid[n]), \
    .core``n``_req_ready (req_ready[n]), \
    .core``n``_req_data  (req_data[n*64 +: 64]), \
    .core``n``_snp_valid (snp_valid[n]), \
    .core``n``_snp_ready (snp_ready[n]), \
    .core``n``_snp_data  (snp_data[n*64 +: 64]), \
    .core``n``_rsp_valid (rsp_valid[n]), \
    .core``n``_rsp_ready (rsp_ready[n]), \
    .core``n``_rsp_data  (rsp_data[n*64 +: 64]),

module xprop_tb;

`include "tests/netlist/xprop_common.svh"

  localparam integer CORES = 8;
  localparam integer OPEN_LIMIT = 1000;
  localparam integer DRAIN_LIMIT = 2000;

  reg  [7:0]   req_valid = 8'b0;
  wire [7:0]   req_ready;
  reg  [511:0] req_data = 512'b0;
  wire [7:0]   snp_valid;
  reg  [7:0]   snp_ready = 8'hff;
  wire [511:0] snp_data;
  reg  [7:0]   rsp_valid = 8'b0;
  wire [7:0]   rsp_ready;
  reg  [511:0] rsp_data = 512'b0;
  wire         home_out_valid;
  reg          home_out_ready = 1'b1;
  wire [63:0]  home_out_data;
  reg          home_in_valid = 1'b0;
  wire         home_in_ready;
  reg  [63:0]  home_in_data = 64'b0;
  wire [19:0]  test_scan_out;
  wire         test_mbist_done;
  wire         test_mbist_fail;

  snoop_filter dut (
    `XPROP_CORE(0)
    `XPROP_CORE(1)
    `XPROP_CORE(2)
    `XPROP_CORE(3)
    `XPROP_CORE(4)
    `XPROP_CORE(5)
    `XPROP_CORE(6)
    `XPROP_CORE(7)
    .test_clk      (1'b0),
    .test_mode     (1'b0),
    .test_scan_en  (1'b0),
    .test_scan_in  (20'b0),
    .test_mbist_en (1'b0),
    .*
  );

  integer completes = 0;
  integer snoops = 0;
  integer home_messages = 0;
  integer core;

  // Check the control outputs in the middle of every cycle once reset is released
  task report_unknown(input [8*24-1:0] name, input integer index, input [63:0] value, inout integer count);
    begin
      if (count < REPORT_LIMIT)
        $display("ERROR cycle %0d: %0s[%0d] is %0b", cycle, name, index, value);
      count = count + 1;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      for (core = 0; core < CORES; core = core + 1) begin
        if (^req_ready[core] === 1'bx)
          report_unknown("req_ready", core, req_ready[core], unknown_control);
        if (^snp_valid[core] === 1'bx)
          report_unknown("snp_valid", core, snp_valid[core], unknown_control);
        if (^rsp_ready[core] === 1'bx)
          report_unknown("rsp_ready", core, rsp_ready[core], unknown_control);
        if (snp_valid[core] === 1'b1 && ^snp_data[core*64 +: 64] === 1'bx)
          report_unknown("snp_data", core, snp_data[core*64 +: 64], unknown_payload);
      end
      if (^home_out_valid === 1'bx)
        report_unknown("home_out_valid", 0, home_out_valid, unknown_control);
      if (^home_in_ready === 1'bx)
        report_unknown("home_in_ready", 0, home_in_ready, unknown_control);
      if (^test_mbist_done === 1'bx)
        report_unknown("test_mbist_done", 0, test_mbist_done, unknown_control);
      if (^test_mbist_fail === 1'bx)
        report_unknown("test_mbist_fail", 0, test_mbist_fail, unknown_control);
      if (home_out_valid === 1'b1 && ^home_out_data === 1'bx)
        report_unknown("home_out_data", 0, home_out_data, unknown_payload);
    end
  end

  // Answer every snoop with a clean Ack, and every set invalidation with a last SetLine
  reg [63:0] answer [0:CORES-1][0:15];
  integer    answer_head [0:CORES-1];
  integer    answer_tail [0:CORES-1];
  integer    responder;

  initial begin
    for (responder = 0; responder < CORES; responder = responder + 1) begin
      answer_head[responder] = 0;
      answer_tail[responder] = 0;
    end
  end

  always @(posedge clk) begin : respond
    integer port;
    reg [63:0] message;
    for (port = 0; port < CORES; port = port + 1) begin
      if (rsp_valid[port] && rsp_ready[port] === 1'b1)
        answer_head[port] = answer_head[port] + 1;
      if (snp_valid[port] === 1'b1 && snp_ready[port]) begin
        message = snp_data[port*64 +: 64];
        case (message[1:0])
          2'd0, 2'd1: begin
            answer[port][answer_tail[port] % 16] = {9'b0, message[54:48], 48'b0};
            answer_tail[port] = answer_tail[port] + 1;
            snoops = snoops + 1;
          end
          2'd2: begin
            answer[port][answer_tail[port] % 16] = 64'b11001;
            answer_tail[port] = answer_tail[port] + 1;
            snoops = snoops + 1;
          end
          default:
            completes = completes + 1;
        endcase
      end
    end
    if (home_out_valid === 1'b1 && home_out_ready)
      home_messages = home_messages + 1;
    #0.1;
    for (port = 0; port < CORES; port = port + 1) begin
      rsp_valid[port] <= answer_head[port] != answer_tail[port];
      rsp_data[port*64 +: 64] <= answer[port][answer_head[port] % 16];
    end
  end

  // Hold one request until the port takes it
  task automatic send_request(input integer port, input [1:0] opcode, input [41:0] line);
    begin
      @(negedge clk);
      req_valid[port] = 1'b1;
      req_data[port*64 +: 64] = {16'b0, line, 4'b0, opcode};
      `XPROP_HOLD(req_valid[port], req_ready[port])
    end
  endtask

  task automatic send_home(input [1:0] kind, input [5:0] number, input [31:0] value);
    begin
      @(negedge clk);
      home_in_valid = 1'b1;
      home_in_data = {value, 22'b0, number, 2'b0, kind};
      `XPROP_HOLD(home_in_valid, home_in_ready)
    end
  endtask

  // Lines by slice [1:0], set [9:2] and tag above
  localparam [41:0] LINE_A = {32'h1234, 8'd5, 2'd0};
  localparam [41:0] LINE_B = {32'h5678, 8'd9, 2'd1};
  localparam [41:0] LINE_C = {32'h9abc, 8'd200, 2'd2};
  localparam [41:0] LINE_D = {32'h0def, 8'd77, 2'd3};

  initial begin
    release_reset;

    `XPROP_WAIT(req_ready !== 8'hff, OPEN_LIMIT)
    if (req_ready !== 8'hff)
      $display("ERROR the request ports did not open within %0d cycles (req_ready %b)", OPEN_LIMIT, req_ready);
    else
      $display("xprop: request ports open after %0d cycles", wait_cycles);
    repeat (20) @(posedge clk);

    $display("xprop: requests from every core, a configuration read and a log read");
    fork
      begin
        send_request(0, 2'd0, LINE_A);
        send_request(0, 2'd0, LINE_D);
      end
      begin
        repeat (4) @(posedge clk);
        send_request(1, 2'd0, LINE_A);
      end
      begin
        repeat (30) @(posedge clk);
        send_request(2, 2'd1, LINE_A);
      end
      send_request(3, 2'd1, LINE_B);
      begin
        send_request(4, 2'd0, LINE_C);
        repeat (30) @(posedge clk);
        send_request(4, 2'd2, LINE_C);
      end
      begin
        send_request(5, 2'd1, LINE_B + 42'h400);
        repeat (30) @(posedge clk);
        send_request(5, 2'd3, LINE_B + 42'h400);
      end
      send_request(6, 2'd0, LINE_D);
      begin
        repeat (60) @(posedge clk);
        send_request(7, 2'd1, LINE_D);
      end
      begin
        send_home(2'd1, 6'd5, 32'd0);
        send_home(2'd2, 6'd0, 32'd0);
      end
    join

    `XPROP_WAIT(completes < 11 || home_messages < 2, DRAIN_LIMIT)
    repeat (50) @(posedge clk);
    $display("xprop: %0d Completes, %0d snoops answered, %0d home messages by cycle %0d", completes, snoops,
             home_messages, cycle);
    if (completes != 11 || home_messages != 2)
      $display("ERROR expected 11 Completes and 2 home messages");
    finish_run("payloads");
  end

endmodule
