// March C- controller for the way SRAMs

module sf_slice_mbist
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                mbist_en,
  input  logic [WAYS-1:0]     mismatch,

  // to every way wrapper
  output logic                bist_active,
  output logic                bist_enable,
  output logic                bist_write,
  output logic [SET_BITS-1:0] bist_set,
  output logic                bist_data,
  output logic                bist_check,

  output logic                mbist_done,
  output logic                mbist_fail
);

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // cycles from the last read to its mismatch at the controller
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  logic                enable_seen;
  logic                start;
  logic                running;
  logic [2:0]          element;
  logic [SET_BITS-1:0] count;
  logic                second;
  logic [1:0]          drain;
  logic                draining;
  logic                single;
  logic                descending;
  logic                inverted;
  logic                last_operation;
  logic                last_address;

  assign start = mbist_en && !enable_seen;

  // decode the current operation
  assign single = (element == 3'd0) || (element == LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign inverted = (element == 3'd2) || (element == 3'd4);
  assign last_operation = single || second;
  assign last_address = (count == '1);

  assign bist_active = running;
  assign bist_enable = running;
  assign bist_write = (element == 3'd0) || (!single && second);
  assign bist_set = descending ? ~count : count;
  assign bist_data = !single && (second ^ inverted);
  assign bist_check = running && !bist_write;

  // step through the elements
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_seen <= 1'b0;
      running <= 1'b0;
      element <= '0;
      count <= '0;
      second <= 1'b0;
      drain <= '0;
      draining <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      enable_seen <= mbist_en;
      if (start) begin
        running <= 1'b1;
        element <= '0;
        count <= '0;
        second <= 1'b0;
        draining <= 1'b0;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end else if (!mbist_en) begin
        running <= 1'b0;
        draining <= 1'b0;
      end else if (running) begin
        mbist_fail <= mbist_fail || (|mismatch);
        if (!last_operation) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          count <= count + 1'b1;
          if (last_address) begin
            element <= element + 1'b1;
            if (element == LAST_ELEMENT) begin
              running <= 1'b0;
              draining <= 1'b1;
              drain <= DRAIN_CYCLES;
            end
          end
        end
      end else if (draining) begin
        mbist_fail <= mbist_fail || (|mismatch);
        drain <= drain - 1'b1;
        if (drain == 2'd1) begin
          draining <= 1'b0;
          mbist_done <= 1'b1;
        end
      end
    end
  end

endmodule
