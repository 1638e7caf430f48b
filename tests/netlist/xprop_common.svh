// Four-state bench clock, reset and verdict

  localparam integer RESET_CYCLES = 10;
  localparam integer REPORT_LIMIT = 10;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.5 clk = ~clk;

  integer cycle = 0;
  integer unknown_control = 0;
  integer unknown_payload = 0;
  integer wait_cycles;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Wait while a condition holds, for at most a number of cycles
  `define XPROP_WAIT(busy, limit) \
    wait_cycles = 0; \
    while ((busy) && wait_cycles < (limit)) begin \
      @(posedge clk); \
      wait_cycles = wait_cycles + 1; \
    end

  // Hold a valid until a rising edge finds its ready high, and drop it at the next falling edge
  `define XPROP_HOLD(valid, ready) \
      @(posedge clk); \
      while (ready !== 1'b1) \
        @(posedge clk); \
      @(negedge clk); \
      valid = 1'b0;

  // Hold reset, then release it with the inputs idle
  task release_reset;
    begin
      $display("xprop: reset for %0d cycles", RESET_CYCLES);
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      $display("xprop: reset released at cycle %0d, inputs idle", cycle);
    end
  endtask

  // Report the unknown samples and end the run
  task finish_run(input [8*16-1:0] payload);
    begin
      if (unknown_control > 0)
        $display("ERROR %0d unknown control output samples", unknown_control);
      if (unknown_payload > 0)
        $display("ERROR %0d unknown %0s with valid high", unknown_payload, payload);
      $display("xprop: finished at cycle %0d", cycle);
      $finish;
    end
  endtask

  initial begin
    #5000;
    $display("ERROR watchdog at cycle %0d", cycle);
    $finish;
  end
