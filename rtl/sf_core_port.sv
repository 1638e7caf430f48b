// Core port registers

module sf_core_port
  import sf_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_request,
  input  logic        test_enable,
  input  logic        enable,

  // core request channel
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [63:0] req_data,

  // core snoop channel
  output logic        snp_valid,
  input  logic        snp_ready,
  output logic [63:0] snp_data,

  // core response channel
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [63:0] rsp_data,

  // request head to the crossbar: the one-hot slice that it goes to, all zero when none is offered
  output logic [3:0]  request_target,
  output logic [1:0]  request_opcode,
  output logic [41:0] request_line,
  input  logic        request_take,

  // snoop register write from the fan-out, and the source of each message that leaves
  output logic        snoop_space,
  input  logic        snoop_write,
  input  logic [63:0] snoop_message,
  input  logic [5:0]  snoop_source,
  output logic        departed_valid,
  output logic [5:0]  departed_source,

  // acknowledgement to the tracker
  output logic        ack_valid,
  output logic [6:0]  ack_id,
  output logic        ack_dirty,

  // set line to the recovery sequencer
  output logic        set_line_valid,
  output logic        set_line_last,
  output logic        set_line_line_valid,
  output logic        set_line_dirty,
  output logic [41:0] set_line_line,
  input  logic        set_line_ready
);

  logic [47:0] request_in;
  logic [47:0] request_head;
  logic        request_head_valid_next;
  logic        request_taken;
  logic        request_offered;
  logic [41:0] response_field;
  logic [45:0] response_in;
  logic [45:0] response_head;
  logic        response_valid;
  logic        response_is_ack;
  logic        response_take;
  logic [69:0] snoop_head;

  // request ingress, with the target slice of address bits [7:6] decoded one-hot beside the line
  assign request_in = {4'b0001 << req_data[7:6], req_data[47:6], req_data[1:0]};

  sf_ingress_buffer #(
    .WIDTH (48)
  ) u_request (
    .clk         (clk),
    .reset_n       (reset_n),
    .reset_request (reset_request),
    .test_enable   (test_enable),
    .enable      (enable),
    .in_valid    (req_valid),
    .in_ready    (req_ready),
    .in_data     (request_in),
    // the head flag itself is read through request_offered only
    /* verilator lint_off PINCONNECTEMPTY */
    .out_valid   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_valid_next (request_head_valid_next),
    .out_data    (request_head),
    .out_take    (request_taken)
  );

  // Pop the head a cycle after the crossbar takes it, and withhold it meanwhile, so that
  // the take from the spine's centre ends at one register here. A core then sends at most
  // one request every two cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_taken <= 1'b0;
    end
    else begin
      request_taken <= request_take;
    end
  end

  // The offer (a head that is not being taken) is kept in a register of its own, formed from
  // the buffer's next head flag and the take, so that the crossbar's arbiters, at the spine's
  // centre, see a register and the stored one-hot target rather than gates of them. It equals the
  // buffer's head flag and not request_taken in every cycle. The crossbar's arbitration into the
  // slices' pins missed setup by 42.8 ps on the global route of the redrawn spine, 112 ps of it in
  // the buffer and gate that formed the offer here and the decode of the target there.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_offered <= 1'b0;
    end
    else begin
      request_offered <= request_head_valid_next & ~request_take;
    end
  end

  assign request_target = {4{request_offered}} & request_head[47:44];
  assign request_opcode = request_head[1:0];
  assign request_line = request_head[43:2];

  // response ingress: line or identifier, valid, last, dirty, type
  assign response_field = (rsp_data[0] == RSP_ACK) ? {35'd0, rsp_data[54:48]} : rsp_data[47:6];
  assign response_in = {response_field, rsp_data[4:2], rsp_data[0]};

  sf_ingress_buffer #(
    .WIDTH (46)
  ) u_response (
    .clk         (clk),
    .reset_n       (reset_n),
    .reset_request (reset_request),
    .test_enable   (test_enable),
    .enable      (enable),
    .in_valid    (rsp_valid),
    .in_ready    (rsp_ready),
    .in_data     (response_in),
    .out_valid   (response_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_valid_next (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_data    (response_head),
    .out_take    (response_take)
  );

  // send Acks to the tracker, which always takes them, and SetLines to recovery
  assign response_is_ack = response_head[0] == RSP_ACK;
  assign response_take = response_is_ack | set_line_ready;

  assign ack_valid = response_valid & response_is_ack;
  assign ack_id = response_head[10:4];
  assign ack_dirty = response_head[1];

  assign set_line_valid = response_valid & ~response_is_ack;
  assign set_line_dirty = response_head[1];
  assign set_line_last = response_head[2];
  assign set_line_line_valid = response_head[3];
  assign set_line_line = response_head[45:4];

  // snoop egress, each message with its source
  sf_egress_buffer #(
    .WIDTH (70)
  ) u_snoop (
    .clk         (clk),
    .reset_n       (reset_n),
    .reset_request (reset_request),
    .test_enable   (test_enable),
    .in_write    (snoop_write),
    .in_data     ({snoop_source, snoop_message}),
    .space       (snoop_space),
    .out_valid   (snp_valid),
    .out_ready   (snp_ready),
    .out_data    (snoop_head)
  );

  assign snp_data = snoop_head[63:0];

  // report each message that crossed the snoop pins, registered here because snp_ready comes from the core
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      departed_valid <= 1'b0;
    end
    else begin
      departed_valid <= snp_valid & snp_ready;
    end
  end

  always_ff @(posedge clk) begin
    departed_source <= snoop_head[69:64];
  end

endmodule
