// Way of the slice

module sf_way
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  bist_reset,
  input  logic                  scan_en,

  // read slot
  input  logic                  read_valid,
  input  logic [SET_BITS-1:0]   read_set,
  input  logic                  capture_read,
  input  logic                  capture_decode,

  // write slot
  input  logic                  write_new,
  input  logic                  write_corrected,
  input  logic                  write_zero,
  input  logic [ENTRY_BITS-1:0] new_word,
  input  logic [SET_BITS-1:0]   write_set,

  // decoded entry
  output logic [FIELD_BITS-1:0] entry,
  output logic                  corrected,
  output logic                  uncorrectable,
  output logic [CHECK_BITS-1:0] syndrome,

  // memory BIST
  input  logic                  bist_active,
  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic [SET_BITS-1:0]   bist_set,
  input  logic                  bist_data,
  input  logic                  bist_check,
  output logic                  bist_mismatch
);

  logic                  read_clk;
  logic                  decode_clk;
  logic                  write_clk;
  logic                  write_load;
  logic                  write_valid;
  logic [ENTRY_BITS-1:0] write_word;
  logic [ENTRY_BITS-1:0] ram_word;
  logic [ENTRY_BITS-1:0] read_word;
  logic [ENTRY_BITS-1:0] read_fixed_word;
  logic                  read_corrected;
  logic                  read_uncorrectable;
  logic [CHECK_BITS-1:0] read_syndrome;
  logic [ENTRY_BITS-1:0] decoded_word;

  // gate the data registers
  sf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  sf_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (capture_decode),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  assign write_load = write_new || write_corrected || write_zero;

  sf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // write address in the write slot, read address otherwise
  sf_sram_way u_sram (
    .clk           (clk),
    .bist_reset    (bist_reset),
    .chip_enable   (read_valid || write_valid),
    .write_enable  (write_valid),
    .address       (write_valid ? write_set : read_set),
    .write_data    (write_word),
    .read_data     (ram_word),
    .bist_active   (bist_active),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_set      (bist_set),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_mismatch (bist_mismatch)
  );

  // register the read word
  always_ff @(posedge read_clk) begin
    read_word <= ram_word;
  end

  sf_secded_decode u_decode (
    .word           (read_word),
    .corrected_word (read_fixed_word),
    .corrected      (read_corrected),
    .uncorrectable  (read_uncorrectable),
    .syndrome       (read_syndrome)
  );

  // register the decoded entry
  always_ff @(posedge decode_clk) begin
    decoded_word <= read_fixed_word;
    corrected <= read_corrected;
    uncorrectable <= read_uncorrectable;
    syndrome <= read_syndrome;
  end

  assign entry = decoded_word[FIELD_BITS-1:0];

  // load the write register for the next write slot
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_load;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_zero) begin
      write_word <= '0;
    end else if (write_new) begin
      write_word <= new_word;
    end else begin
      write_word <= decoded_word;
    end
  end

endmodule
