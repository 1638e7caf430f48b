// Memory BIST of the shared memories

module sf_top_mbist
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                mbist_en,

  // results of the slices
  input  logic [SLICES-1:0]   slice_done,
  input  logic [SLICES-1:0]   slice_fail,

  // tracker payload memories, driven alike
  output logic                active,
  output logic                regfile_read_enable,
  output logic [5:0]          regfile_read_address,
  output logic                regfile_write_enable,
  output logic [5:0]          regfile_write_address,
  output logic [63:0]         regfile_write_data,
  input  logic [1:0][63:0]    regfile_read_data,

  // error log memory
  output logic                log_enable,
  output logic                log_write_enable,
  output logic [5:0]          log_address,
  output logic [27:0]         log_write_data,
  input  logic [27:0]         log_read_data,

  // block results
  output logic                mbist_done,
  output logic                mbist_fail
);

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       enable_q;
  logic       enable_previous;
  logic       start;
  logic       running;
  logic       ending;
  logic [2:0] element;
  logic [5:0] address;
  logic       second;
  logic       has_read;
  logic       has_write;
  logic       read_value;
  logic       write_value;
  logic       downward;
  logic       next_downward;
  logic       do_read;
  logic       do_write;
  logic       step;
  logic       last_address;
  logic       check_valid;
  logic       check_value;
  logic       mismatch;
  logic       top_done;
  logic       top_fail;

  // start on a rising test_mbist_en, and drop the old result at once
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      enable_previous <= 1'b0;
    end
    else begin
      enable_q <= mbist_en;
      enable_previous <= enable_q;
    end
  end

  assign start = enable_q & ~enable_previous;

  // operations of the current element
  assign has_read = element != 3'd0;
  assign has_write = element != LAST_ELEMENT;
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign downward = (element == 3'd3) | (element == 3'd4);
  assign next_downward = (element == 3'd2) | (element == 3'd3);
  assign do_read = running & has_read & ~second;
  assign do_write = running & has_write & (second | ~has_read);
  assign step = running & (second | ~has_read | ~has_write);
  assign last_address = downward ? (address == 6'd0) : (address == 6'd63);

  // walk the addresses, and abandon the run if test_mbist_en falls
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      ending <= 1'b0;
      element <= 3'd0;
      address <= 6'd0;
      second <= 1'b0;
    end
    else if (start) begin
      running <= 1'b1;
      ending <= 1'b0;
      element <= 3'd0;
      address <= 6'd0;
      second <= 1'b0;
    end
    else if (running & ~enable_q) begin
      running <= 1'b0;
    end
    else begin
      ending <= 1'b0;
      if (do_read & has_write) begin
        second <= 1'b1;
      end
      if (step) begin
        second <= 1'b0;
        if (!last_address) begin
          address <= downward ? address - 6'd1 : address + 6'd1;
        end
        else if (element == LAST_ELEMENT) begin
          running <= 1'b0;
          ending <= 1'b1;
        end
        else begin
          element <= element + 3'd1;
          address <= next_downward ? 6'd63 : 6'd0;
        end
      end
    end
  end

  assign active = running;

  // memory pins
  assign regfile_read_enable = do_read;
  assign regfile_read_address = address;
  assign regfile_write_enable = do_write;
  assign regfile_write_address = address;
  assign regfile_write_data = {64{write_value}};
  assign log_enable = do_read | do_write;
  assign log_write_enable = do_write;
  assign log_address = address;
  assign log_write_data = {28{write_value}};

  // compare read data in the cycle after each read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end
    else begin
      check_valid <= do_read;
    end
  end

  always_ff @(posedge clk) begin
    check_value <= read_value;
  end

  assign mismatch = check_valid
                    & ((regfile_read_data[0] != {64{check_value}})
                       | (regfile_read_data[1] != {64{check_value}})
                       | (log_read_data != {28{check_value}}));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      top_done <= 1'b0;
      top_fail <= 1'b0;
    end
    else if (mbist_en & ~enable_q) begin
      top_done <= 1'b0;
      top_fail <= 1'b0;
    end
    else begin
      top_fail <= top_fail | mismatch;
      if (ending) begin
        top_done <= 1'b1;
      end
    end
  end

  // combine with the slices
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end
    else begin
      mbist_done <= top_done & (&slice_done);
      mbist_fail <= top_fail | (|slice_fail);
    end
  end

endmodule
