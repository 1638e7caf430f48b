// Home port

module sf_home_port
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             reset_request,
  input  logic             test_enable,
  input  logic             enable,

  // home pins
  output logic             home_out_valid,
  input  logic             home_out_ready,
  output logic [63:0]      home_out_data,
  input  logic             home_in_valid,
  output logic             home_in_ready,
  input  logic [63:0]      home_in_data,

  // RecallNotices of the tracker banks
  input  logic [1:0]       tracker_notice_valid,
  input  logic [1:0][63:0] tracker_notice_message,
  input  logic [1:0][5:0]  tracker_notice_index,
  output logic [1:0]       tracker_notice_taken,
  output logic [1:0]       tracker_accepted_valid,
  output logic [5:0]       tracker_accepted_index,

  // poisoned RecallNotices of the recovery sequencer
  input  logic             recovery_notice_valid,
  input  logic [63:0]      recovery_notice_message,
  output logic             recovery_notice_taken,
  output logic             recovery_accepted,

  // read data of the configuration registers and the log
  input  logic             read_valid,
  input  logic [63:0]      read_message,
  output logic             read_taken,

  // requests to the configuration registers: value, number, type
  output logic             request_valid,
  output logic [39:0]      request_data,
  input  logic             request_take
);

  // output sources
  localparam int SOURCES         = 4;
  localparam int SOURCE_RECOVERY = 2;
  localparam int SOURCE_READ     = 3;

  logic [SOURCES-1:0]      source_request;
  logic [SOURCES-1:0]      grant;
  logic                    write;
  logic [71:0]             write_data;
  logic                    space;
  logic [71:0]             out_data;
  logic                    accepted_valid;
  logic [1:0]              accepted_source;
  logic [39:0]             request_in;

  // Take a home request only while the input is empty, so that a ConfigWrite never waits
  // behind a read that cannot yet leave, and acts in the cycle after it is accepted.
  assign request_in = {home_in_data[63:32], home_in_data[9:4], home_in_data[1:0]};

  sf_ingress_buffer #(
    .WIDTH   (40),
    .ENTRIES (1)
  ) u_input (
    .clk         (clk),
    .reset_n       (reset_n),
    .reset_request (reset_request),
    .test_enable   (test_enable),
    .enable      (enable),
    .in_valid    (home_in_valid),
    .in_ready    (home_in_ready),
    .in_data     (request_in),
    .out_valid   (request_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_valid_next (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_data    (request_data),
    .out_take    (request_take)
  );

  // arbitrate the output among the notices and the read data
  assign source_request = {read_valid, recovery_notice_valid, tracker_notice_valid} & {SOURCES{space}};

  sf_round_robin #(
    .WIDTH (SOURCES)
  ) u_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (source_request),
    .advance (write),
    .grant   (grant)
  );

  assign write = |source_request;
  assign tracker_notice_taken = grant[1:0];
  assign recovery_notice_taken = grant[SOURCE_RECOVERY];
  assign read_taken = grant[SOURCE_READ];

  // tag each message with its source and tracker entry
  assign write_data = ({72{grant[0]}} & {2'd0, tracker_notice_index[0], tracker_notice_message[0]})
                      | ({72{grant[1]}} & {2'd1, tracker_notice_index[1], tracker_notice_message[1]})
                      | ({72{grant[SOURCE_RECOVERY]}} & {2'(SOURCE_RECOVERY), 6'd0, recovery_notice_message})
                      | ({72{grant[SOURCE_READ]}} & {2'(SOURCE_READ), 6'd0, read_message});

  sf_egress_buffer #(
    .WIDTH (72)
  ) u_output (
    .clk         (clk),
    .reset_n       (reset_n),
    .reset_request (reset_request),
    .test_enable   (test_enable),
    .in_write    (write),
    .in_data     (write_data),
    .space       (space),
    .out_valid   (home_out_valid),
    .out_ready   (home_out_ready),
    .out_data    (out_data)
  );

  assign home_out_data = out_data[63:0];

  // a notice counts as accepted when it has crossed the home pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted_valid <= 1'b0;
    end
    else begin
      accepted_valid <= home_out_valid & home_out_ready;
    end
  end

  always_ff @(posedge clk) begin
    accepted_source <= out_data[71:70];
    tracker_accepted_index <= out_data[69:64];
  end

  assign tracker_accepted_valid[0] = accepted_valid & (accepted_source == 2'd0);
  assign tracker_accepted_valid[1] = accepted_valid & (accepted_source == 2'd1);
  assign recovery_accepted = accepted_valid & (accepted_source == 2'(SOURCE_RECOVERY));

endmodule
