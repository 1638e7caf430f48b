// Configuration registers and error log

module sf_config
  import sf_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,

  // requests from the home input: value, number, type
  input  logic               request_valid,
  input  logic [39:0]        request_data,
  output logic               request_take,

  // read data to the home output
  output logic               read_valid,
  output logic [63:0]        read_message,
  input  logic               read_taken,

  // error events
  input  logic               log_valid,
  input  logic [20:0]        log_entry,
  input  logic [SLICES-1:0]  corrected,
  input  logic               init_done,
  input  logic               recovery_active,

  // slice configuration
  output logic [SLICES-1:0]  inject_valid,
  output logic               inject_double,
  output logic [5:0]         inject_bit_a,
  output logic [5:0]         inject_bit_b,
  output logic               writeback_enable,

  // memory BIST of the log
  input  logic               bist_active,
  input  logic               bist_enable,
  input  logic               bist_write_enable,
  input  logic [5:0]         bist_address,
  input  logic [27:0]        bist_write_data,
  output logic [27:0]        log_read_data
);

  logic [1:0]        request_type;
  logic [5:0]        request_number;
  logic [31:0]       request_value;
  logic              is_write;
  logic              is_config_read;
  logic              is_log_read;
  logic              is_ignored;
  logic              reader_free;
  logic              write_control;
  logic              write_inject;
  logic              clear_corrected;
  logic              clear_uncorrectable;
  logic              clear_log;

  logic [1:0]        control;
  logic [31:0]       corrected_count;
  logic [31:0]       uncorrectable_count;
  logic [6:0]        log_count;
  logic              log_overflow;
  logic [SLICES-1:0] corrected_q;
  logic [2:0]        corrected_events;
  logic [31:0]       corrected_base;
  logic [32:0]       corrected_sum;
  logic [31:0]       uncorrectable_base;
  logic [32:0]       uncorrectable_sum;
  logic [6:0]        log_count_base;
  logic              log_room;
  logic              log_write;
  logic              log_read;
  logic              log_read_pending;
  logic [5:0]        log_read_index;
  logic              log_read_zero;
  logic [31:0]       register_value;

  // decode the request at the head of the home input
  assign request_type = request_data[1:0];
  assign request_number = request_data[7:2];
  assign request_value = request_data[39:8];

  assign is_write = request_valid & (request_type == HOME_CONFIG_WRITE);
  assign is_config_read = request_valid & (request_type == HOME_CONFIG_READ);
  assign is_log_read = request_valid & (request_type == HOME_LOG_READ);
  assign is_ignored = request_valid & (request_type == 2'd3);

  // answer reads one at a time, so that they leave in order
  assign reader_free = ~read_valid & ~log_read_pending;
  assign log_read = is_log_read & reader_free & ~log_write;
  assign request_take = is_write | is_ignored | (is_config_read & reader_free) | log_read;

  assign write_control = is_write & (request_number == REG_CONTROL);
  assign write_inject = is_write & (request_number == REG_INJECT);
  assign clear_corrected = is_write & (request_number == REG_CORRECTED);
  assign clear_uncorrectable = is_write & (request_number == REG_UNCORRECTABLE);
  assign clear_log = is_write & (request_number == REG_LOG_STATUS);

  // control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control <= 2'b11;
    end
    else if (write_control) begin
      control <= request_value[1:0];
    end
  end

  assign writeback_enable = control[1];

  // send an injection to the chosen slice for one cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_valid <= '0;
    end
    else begin
      inject_valid <= '0;
      if (write_inject) begin
        inject_valid[request_value[1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_inject) begin
      inject_bit_a <= request_value[7:2];
      inject_bit_b <= request_value[13:8];
      inject_double <= request_value[14];
    end
  end

  // count corrected lookups, keeping the events of a clearing cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corrected_q <= '0;
    end
    else begin
      corrected_q <= corrected;
    end
  end

  assign corrected_events = 3'(corrected_q[0]) + 3'(corrected_q[1]) + 3'(corrected_q[2]) + 3'(corrected_q[3]);
  assign corrected_base = clear_corrected ? 32'd0 : corrected_count;
  assign corrected_sum = {1'b0, corrected_base} + 33'(corrected_events);
  assign uncorrectable_base = clear_uncorrectable ? 32'd0 : uncorrectable_count;
  assign uncorrectable_sum = {1'b0, uncorrectable_base} + 33'(log_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end
    else begin
      corrected_count <= corrected_sum[32] ? '1 : corrected_sum[31:0];
      uncorrectable_count <= uncorrectable_sum[32] ? '1 : uncorrectable_sum[31:0];
    end
  end

  // append to the log while it is enabled and has room, else mark the overflow
  assign log_count_base = clear_log ? 7'd0 : log_count;
  assign log_room = log_count_base < 7'(LOG_ENTRIES);
  assign log_write = log_valid & control[0] & log_room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      log_count <= '0;
      log_overflow <= 1'b0;
    end
    else begin
      log_count <= log_count_base + 7'(log_write);
      log_overflow <= (log_overflow & ~clear_log) | (log_valid & control[0] & ~log_room);
    end
  end

  sf_sram_log u_log (
    .clk               (clk),
    .enable            (log_write | log_read),
    .write_enable      (log_write),
    .address           (log_write ? log_count_base[5:0] : request_number),
    .write_data        ({7'd0, log_entry}),
    .read_data         (log_read_data),
    .bist_active       (bist_active),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  // register values
  always_comb begin
    register_value = '0;
    case (request_number)
      REG_CONTROL: register_value = {30'd0, control};
      REG_CORRECTED: register_value = corrected_count;
      REG_UNCORRECTABLE: register_value = uncorrectable_count;
      REG_LOG_STATUS: register_value = {24'd0, log_overflow, log_count};
      REG_STATUS: register_value = {30'd0, recovery_active, init_done};
      default: register_value = '0;
    endcase
  end

  // read data: an entry at or above the count reads 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      log_read_pending <= 1'b0;
    end
    else begin
      log_read_pending <= log_read;
      read_valid <= (read_valid & ~read_taken) | (is_config_read & reader_free) | log_read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (log_read) begin
      log_read_index <= request_number;
      log_read_zero <= {1'b0, request_number} >= log_count;
    end
  end

  always_ff @(posedge clk) begin
    if (is_config_read & reader_free) begin
      read_message <= {register_value, 22'd0, request_number, 2'd0, HOME_CONFIG_DATA};
    end
    else if (log_read_pending) begin
      read_message <= {4'd0, log_read_zero ? 28'd0 : log_read_data, 22'd0, log_read_index, 2'd0, HOME_LOG_DATA};
    end
  end

endmodule
