// Memory BIST through the top's netlist

`timescale 1ns/1ps

// Accesses of one SRAM while a clean run is watched
module bist_sram_watch #(
  parameter integer DEPTH = 256,
  parameter integer WIDTH = 64,
  parameter integer ADDRESS = 8,
  parameter NAME = "sram"
) (
  input               watching,
  input               write_clk,
  input               read_clk,
  input               write,
  input               read,
  input [ADDRESS-1:0] write_address,
  input [ADDRESS-1:0] read_address,
  input [WIDTH-1:0]   write_data,
  input [WIDTH-1:0]   write_mask
);

  reg [DEPTH-1:0] written;
  reg [DEPTH-1:0] read_words;
  reg [WIDTH-1:0] ones;
  reg [WIDTH-1:0] zeros;
  integer         writes;
  integer         reads;
  integer         unknown;

  task clear;
    begin
      written = 0;
      read_words = 0;
      ones = 0;
      zeros = 0;
      writes = 0;
      reads = 0;
      unknown = 0;
    end
  endtask

  initial clear;

  always @(posedge write_clk) begin
    if (watching) begin
      if (^write === 1'bx)
        unknown = unknown + 1;
      else if (write) begin
        if (^{write_address, write_data, write_mask} === 1'bx)
          unknown = unknown + 1;
        else begin
          written[write_address] = 1'b1;
          ones = ones | (write_data & write_mask);
          zeros = zeros | (~write_data & write_mask);
          writes = writes + 1;
        end
      end
    end
  end

  always @(posedge read_clk) begin
    if (watching) begin
      if (^read === 1'bx)
        unknown = unknown + 1;
      else if (read) begin
        if (^read_address === 1'bx)
          unknown = unknown + 1;
        else begin
          read_words[read_address] = 1'b1;
          reads = reads + 1;
        end
      end
    end
  end

  // Every word written and read, every bit written as 0 and as 1, no unknown control
  task report;
    begin
      if (&written && &read_words && &ones && &zeros && unknown == 0)
        $display("  %0s: %0d writes, %0d reads, every word and both values of every bit", NAME, writes, reads);
      else
        $display("ERROR %0s: %0d writes, %0d reads, %0d of %0d words written, %0d read, bits written 1 %h, 0 %h, %0d unknown",
                 NAME, writes, reads, $countones(written), DEPTH, $countones(read_words), ones, zeros, unknown);
    end
  endtask

endmodule

`define BIST_CORE(n) \
    .core``n``_req_valid (1'b0), \
    .core``n``_req_ready (), \
    .core``n``_req_data  (64'b0), \
    .core``n``_snp_valid (), \
    .core``n``_snp_ready (1'b1), \
    .core``n``_snp_data  (), \
    .core``n``_rsp_valid (1'b0), \
    .core``n``_rsp_ready (), \
    .core``n``_rsp_data  (64'b0),

module bist_tb;
  import sf_fault_pkg::*;

  localparam integer RESET_CYCLES = 10;
  localparam integer RUN_LIMIT = 4000;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         test_mbist_en = 1'b0;
  wire        test_mbist_done;
  wire        test_mbist_fail;
  wire [19:0] test_scan_out;
  reg         watching = 1'b0;

  snoop_filter dut (
    `BIST_CORE(0)
    `BIST_CORE(1)
    `BIST_CORE(2)
    `BIST_CORE(3)
    `BIST_CORE(4)
    `BIST_CORE(5)
    `BIST_CORE(6)
    `BIST_CORE(7)
    .clk             (clk),
    .rst_n           (rst_n),
    .home_out_valid  (),
    .home_out_ready  (1'b1),
    .home_out_data   (),
    .home_in_valid   (1'b0),
    .home_in_ready   (),
    .home_in_data    (64'b0),
    .test_clk        (1'b0),
    .test_mode       (1'b0),
    .test_scan_en    (1'b0),
    .test_scan_in    (20'b0),
    .test_scan_out   (test_scan_out),
    .test_mbist_en   (test_mbist_en),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );

  always #0.5 clk = ~clk;

  integer cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // the SRAM watches, written for this netlist
  `include "bist_watch.svh"

  // One BIST run from the rising edge of test_mbist_en to test_mbist_done
  integer run_cycles;

  task run_bist(input expect_fail, input watch, input string name);
    begin
      @(negedge clk);
      test_mbist_en = 1'b0;
      repeat (10) @(negedge clk);
      test_mbist_en = 1'b1;
      watching = watch;

      // wait for the last run's done to clear, then for this run's
      run_cycles = 0;
      @(posedge clk);
      while (test_mbist_done !== 1'b0 && run_cycles < 20) begin
        @(posedge clk);
        run_cycles = run_cycles + 1;
      end
      if (test_mbist_done !== 1'b0)
        $display("ERROR %0s: test_mbist_done is %b, 20 cycles after test_mbist_en rose", name, test_mbist_done);
      while (test_mbist_done !== 1'b1 && run_cycles < RUN_LIMIT) begin
        @(posedge clk);
        run_cycles = run_cycles + 1;
        if (run_cycles % 1000 == 0) begin
          $display("  %0d cycles", run_cycles);
          $fflush;
        end
      end
      if (test_mbist_done !== 1'b1)
        $display("ERROR %0s: test_mbist_done is %b after %0d cycles", name, test_mbist_done, RUN_LIMIT);
      else if (test_mbist_fail !== expect_fail)
        $display("ERROR %0s: test_mbist_fail is %b after %0d cycles, expected %b", name, test_mbist_fail, run_cycles,
                 expect_fail);
      else
        $display("bist: %0s: test_mbist_done after %0d cycles, test_mbist_fail %b as expected", name, run_cycles,
                 test_mbist_fail);
      watching = 1'b0;
      $fflush;
      repeat (5) @(posedge clk);
      if (test_mbist_done !== 1'b1 || test_mbist_fail !== expect_fail)
        $display("ERROR %0s: done %b and fail %b did not hold", name, test_mbist_done, test_mbist_fail);
    end
  endtask

  // A stuck bit in one instance, at a random word and bit
  integer seed = 1;
  integer fault_slice = 2;
  integer fault_way = 5;
  integer fault_bank = 1;
  longint unsigned reads_before;

  task run_fault(input string macro, input integer slice, input integer way, input integer bank,
                 input integer depth, input integer width, input value, input string name);
    begin
      stuck_enable = 1'b1;
      stuck_macro = macro;
      stuck_slice = slice;
      stuck_way = way;
      stuck_bank = bank;
      stuck_address = {$random(seed)} % depth;
      stuck_bit = {$random(seed)} % width;
      stuck_value = value;
      reads_before = stuck_reads;
      $display("bist: %0s, word %0d bit %0d stuck at %0d", name, stuck_address, stuck_bit, value);
      run_bist(1'b1, 1'b0, name);
      if (stuck_reads == reads_before)
        $display("ERROR %0s: the faulty word was never read, so the fault matched no instance", name);
      stuck_enable = 1'b0;
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("bist: seed %0d", seed);
    void'($value$plusargs("fault_slice=%d", fault_slice));
    void'($value$plusargs("fault_way=%d", fault_way));
    void'($value$plusargs("fault_bank=%d", fault_bank));

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    $display("bist: clean run over %0d SRAMs", WATCHES);
    $fflush;
    run_bist(1'b0, 1'b1, "clean run");
    report_watches;

    if (!$test$plusargs("inject_way") && !$test$plusargs("inject_bank") && !$test$plusargs("inject_log"))
      $display("ERROR no SRAM chosen for a stuck bit");
    if ($test$plusargs("inject_way"))
      run_fault("fakeram_256x64", fault_slice, fault_way, -1, 256, 64, seed % 2,
                $sformatf("way SRAM of slice %0d way %0d", fault_slice, fault_way));
    if ($test$plusargs("inject_bank"))
      run_fault("fakeregfile_64x64", -1, -1, fault_bank, 64, 64, ~seed % 2, $sformatf("tracker bank %0d", fault_bank));
    if ($test$plusargs("inject_log"))
      run_fault("fakeram7_64x28", -1, -1, -1, 64, 28, seed % 2, "error log SRAM");

    $display("bist: finished at cycle %0d", cycle);
    $finish;
  end

  initial begin
    #20000;
    $display("ERROR watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
