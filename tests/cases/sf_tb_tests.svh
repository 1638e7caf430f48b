// Catfish-SF testbench runs

  // --------------------------------------------------------------------------
  // workload: every core issues back to back to all slices

  task automatic test_workload();
    longint unsigned window_length = 3000;
    real start_ns;
    real end_ns;
    real rate;
    $display("workload: power virus, all cores back to back, snoops answered at once");
    set_policy(100, 100, 1, 0);
    gen_rotate = 1;
    gen_evict_percent = 25;
    gen_config_percent = 5;
    gen_unique_percent = 40;
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 50;
    set_traffic(1, 100);
    ticks(1000);

    // count Completes over whole cycles
    window_completes = 0;
    window_active = 1;
    start_ns = $realtime;
    ticks(window_length);
    window_active = 0;
    end_ns = $realtime;
    traffic_on = 0;
    gen_rotate = 0;
    rate = real'(window_completes) / real'(window_length);
    $display("  %0d Completes in %0d cycles", window_completes, window_length);
    $display("FIGURE requests_per_cycle %0.3f", rate);
    $display("FIGURE workload_window_start_ns %0.1f", start_ns);
    $display("FIGURE workload_window_end_ns %0.1f", end_ns);
  endtask

  // --------------------------------------------------------------------------
  // latency: single lookups in an idle filter, both slot phases, both arrival parities

  task automatic latency_request(int unsigned c, logic [1:0] opcode, line_t line, int unsigned parity);
    wait_idle(2000, 12);
    while (((cycle + 1) % 2) != parity)
      tick();
    request(c, opcode, line);
    wait_idle(2000, 2);
  endtask

  task automatic test_latency();
    set_policy(100, 100, 1, 0);
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 0;
    latency_enable = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int parity = 0; parity < 2; parity++) begin
        int unsigned first = (slice * 2 + parity) % CORES;
        int unsigned second = (first + 3) % CORES;
        line_t line = fresh_line(slice, random.below(SETS));
        $display("latency: slice %0d, arrival parity %0d", slice, parity);
        latency_request(first, REQ_READ_SHARED, line, parity);
        latency_request(second, REQ_READ_SHARED, line, parity);
        latency_request(second, REQ_CLEAN_EVICT, line, parity);
        latency_request(first, REQ_READ_UNIQUE, line, parity);
        latency_request(first, REQ_CLEAN_EVICT, line, parity);
        latency_request(second, REQ_READ_UNIQUE, fresh_line(slice, random.below(SETS)), 1 - parity);
      end
    end
    latency_enable = 0;
    for (int slice = 0; slice < SLICES; slice++)
      for (int parity = 0; parity < 2; parity++)
        if (latency_seen[slice][parity] == 0)
          fail($sformatf("no lookup of slice %0d was accepted at an edge of parity %0d", slice, parity));
    $display("FIGURE lookup_latency_cycles %0d", latency_worst);
  endtask

  // --------------------------------------------------------------------------
  // sharing and ownership

  task automatic test_sharing();
    line_t line;
    line_t other;
    longint unsigned count_earlier;
    set_policy(100, 100, 3, 0);
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 0;

    $display("sharing: readers, an upgrade and a dirty owner");
    line = fresh_line(1, 10);
    request_wait(0, REQ_READ_SHARED, line);
    expect_state(0, line, LINE_SHARED);
    request_wait(1, REQ_READ_SHARED, line);
    expect_state(0, line, LINE_SHARED);
    expect_state(1, line, LINE_SHARED);
    request_wait(2, REQ_READ_UNIQUE, line);
    expect_state(0, line, 0);
    expect_state(1, line, 0);
    expect_state(2, line, LINE_UNIQUE_CLEAN);
    cores[2].write(line);
    count_earlier = count_notices;
    request_wait(3, REQ_READ_SHARED, line);
    expect_state(2, line, LINE_SHARED);
    expect_state(3, line, LINE_SHARED);
    expect_count("RecallNotices after reading a dirty line", count_notices, count_earlier + 1);
    request_wait(3, REQ_READ_SHARED, line);
    request_wait(0, REQ_READ_UNIQUE, line);
    expect_state(0, line, LINE_UNIQUE_CLEAN);
    expect_state(2, line, 0);
    expect_state(3, line, 0);
    request_wait(0, REQ_READ_SHARED, line);
    expect_state(0, line, LINE_UNIQUE_CLEAN);
    cores[0].write(line);
    request_wait(0, REQ_READ_UNIQUE, line);
    expect_state(0, line, LINE_UNIQUE_DIRTY);
    request_wait(0, REQ_DIRTY_EVICT, line);
    expect_state(0, line, 0);

    $display("sharing: several requests of one core to one line");
    line = fresh_line(3, 200);
    request(4, REQ_READ_SHARED, line);
    request(4, REQ_READ_UNIQUE, line);
    request(4, REQ_READ_SHARED, line);
    request(5, REQ_READ_SHARED, line);
    request(4, REQ_READ_UNIQUE, line);
    wait_idle();

    $display("sharing: a Complete waits at its requester while another core reads the line");
    line = fresh_line(2, 20);
    other = fresh_line(2, 20);
    request_wait(5, REQ_READ_SHARED, line);
    request_wait(6, REQ_READ_SHARED, line);
    snp_hold[7] = 1;
    request(7, REQ_READ_UNIQUE, line);
    ticks(30);
    request(5, REQ_READ_SHARED, line);
    request(6, REQ_READ_UNIQUE, other);
    request(4, REQ_READ_SHARED, fresh_line(2, 20));
    ticks(70);
    if (cores[7].outstanding_count != 1 || cores[5].outstanding_count != 1 || cores[6].outstanding_count != 1
        || cores[4].outstanding_count != 1)
      fail("a request on a set whose Complete waits at its requester completed early");
    snp_hold[7] = 0;
    wait_idle();
    expect_state(5, line, LINE_SHARED);
    expect_state(7, line, LINE_SHARED);
    expect_state(6, other, LINE_UNIQUE_CLEAN);

    $display("sharing: an eviction crossing a snoop");
    line = fresh_line(0, 30);
    request_wait(1, REQ_READ_SHARED, line);
    request_wait(2, REQ_READ_SHARED, line);
    request(3, REQ_READ_UNIQUE, line);
    request(1, REQ_CLEAN_EVICT, line);
    wait_idle();
    expect_state(3, line, LINE_UNIQUE_CLEAN);
    expect_state(1, line, 0);
    expect_state(2, line, 0);
    request(2, REQ_READ_SHARED, line);
    request(3, REQ_CLEAN_EVICT, line);
    wait_idle();

    $display("sharing: random traffic on a few crowded lines");
    build_pool(48, 6);
    gen_fresh_percent = 0;
    gen_own_percent = 20;
    gen_evict_percent = 25;
    gen_unique_percent = 45;
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 50;
    set_policy(70, 80, 6, 0);
    set_traffic(1, 50);
    run_traffic(3000);
  endtask

  // --------------------------------------------------------------------------
  // allocation, pseudo-LRU replacement and back-invalidation

  // touch the current victim until the chosen way becomes the victim
  task automatic steer_victim(int unsigned slice, int unsigned set, int unsigned way);
    int guard = 0;
    while (directory.plru_victim(slice, set) != way) begin
      int victim = directory.plru_victim(slice, set);
      logic [CORES-1:0] sharers = directory.sharers[slice][set][victim];
      int reader = -1;
      for (int c = CORES - 1; c >= 0; c--)
        if (sharers[c])
          reader = c;
      guard++;
      if (reader < 0 || guard > 2 * WAYS)
        fail("bench: cannot steer the pseudo-LRU victim");
      request_wait(reader, REQ_READ_SHARED, make_line(slice, set, directory.tags[slice][set][victim]));
    end
  endtask

  task automatic fill_set(int unsigned slice, int unsigned set, int unsigned first_core);
    for (int way = 0; way < WAYS; way++)
      request((first_core + way) % CORES, (way % 3 == 1) ? REQ_READ_UNIQUE : REQ_READ_SHARED, fresh_line(slice, set));
    wait_idle();
  endtask

  task automatic test_allocation();
    line_t lines [WAYS];
    longint unsigned count_earlier;
    longint unsigned victims_before;
    set_policy(100, 100, 2, 0);
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 0;

    $display("allocation: fill a set way by way");
    for (int way = 0; way < WAYS; way++) begin
      lines[way] = fresh_line(0, 40);
      request_wait(way % CORES, (way == 3) ? REQ_READ_UNIQUE : REQ_READ_SHARED, lines[way]);
      if (directory.find_way(0, 40, line_tag(lines[way])) != way)
        fail("bench: the model did not fill the lowest invalid way");
    end
    cores[3].write(lines[3]);
    request_wait(5, REQ_READ_SHARED, lines[0]);

    $display("allocation: a miss into the full set recalls a dirty victim from another core");
    steer_victim(0, 40, 3);
    count_earlier = count_notices;
    request_wait(6, REQ_READ_SHARED, fresh_line(0, 40));
    expect_count("RecallNotices of a dirty victim", count_notices, count_earlier + 1);
    expect_state(3, lines[3], 0);

    $display("allocation: a victim shared by the requester and another core");
    steer_victim(0, 40, 0);
    request_wait(5, REQ_READ_UNIQUE, fresh_line(0, 40));
    expect_state(0, lines[0], 0);
    expect_state(5, lines[0], 0);

    $display("allocation: freed ways are used lowest first");
    request_wait(2, REQ_CLEAN_EVICT, lines[2]);
    request_wait(6, REQ_CLEAN_EVICT, lines[6]);
    request_wait(7, REQ_READ_SHARED, fresh_line(0, 40));
    request_wait(7, REQ_READ_SHARED, fresh_line(0, 40));
    victims_before = count_victims;
    for (int i = 0; i < 2 * WAYS; i++)
      request_wait(i % CORES, (i % 2) ? REQ_READ_UNIQUE : REQ_READ_SHARED, fresh_line(0, 40));
    expect_count("victims of misses into a full set", count_victims, victims_before + 2 * WAYS);

    $display("allocation: back-invalidating misses in slices 0 and 1 in the same cycles");
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 50;
    for (int set = 50; set < 54; set++) begin
      fill_set(0, set, set);
      fill_set(1, set, set + 1);
      fill_set(2, set, set + 2);
      fill_set(3, set, set + 3);
    end
    victims_before = count_victims;
    for (int i = 0; i < 16; i++) begin
      request(2, REQ_READ_SHARED, fresh_line(0, 50 + i % 4));
      request(3, REQ_READ_UNIQUE, fresh_line(1, 50 + i % 4));
      request(4, REQ_READ_SHARED, fresh_line(2, 50 + i % 4));
      request(5, REQ_READ_UNIQUE, fresh_line(3, 50 + i % 4));
    end
    wait_idle();
    expect_count("victims of the paired misses", count_victims, victims_before + 64);

    $display("allocation: random traffic crowded into few sets");
    build_pool(256, 16);
    gen_fresh_percent = 10;
    gen_own_percent = 10;
    gen_evict_percent = 15;
    gen_unique_percent = 40;
    set_policy(80, 70, 5, 0);
    set_traffic(1, 60);
    run_traffic(2500);
  endtask

  // --------------------------------------------------------------------------
  // errors and recovery

  task automatic test_errors();
    line_t line;
    line_t dirty_line;
    int unsigned bit_a;
    int unsigned bit_b;
    int unsigned single_bits [3];
    longint unsigned recoveries_before;
    longint unsigned empty_before;
    longint unsigned poisoned_before;
    set_policy(100, 100, 2, 0);
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 0;

    $display("errors: correctable entries written back");
    single_bits[0] = random.below(57);
    single_bits[1] = 57 + random.below(6);
    single_bits[2] = 63;
    for (int i = 0; i < 3; i++) begin
      line = fresh_line(2, 50 + i);
      inject(2, single_bits[i], 0, 0);
      request_wait(0, REQ_READ_SHARED, line);
      request_wait(1, REQ_READ_SHARED, fresh_line(2, 50 + i));
      request_wait(2, REQ_READ_SHARED, line);
    end
    expect_count("corrected lookups", count_corrected_lookups, 3);
    config_read(REG_CORRECTED);
    wait_idle();

    $display("errors: correctable entry with write-back off");
    config_write(REG_CONTROL, 32'd1);
    inject(2, random.below(64), 0, 0);
    request_wait(3, REQ_READ_SHARED, fresh_line(2, 60));
    for (int i = 0; i < 3; i++)
      request_wait(4, REQ_READ_SHARED, fresh_line(2, 60));
    config_read(REG_CORRECTED);
    config_write(REG_CONTROL, 32'd3);
    request_wait(5, REQ_READ_SHARED, fresh_line(2, 60));
    request_wait(5, REQ_READ_SHARED, fresh_line(2, 60));
    expect_count("corrected lookups", count_corrected_lookups, 7);
    config_read(REG_CORRECTED);
    config_write(REG_CORRECTED, 32'd0);
    config_read(REG_CORRECTED);
    wait_idle();

    $display("errors: one uncorrectable entry, recovered once, with a poisoned recall");
    dirty_line = fresh_line(1, 70);
    line = fresh_line(1, 70);
    request_wait(0, REQ_READ_UNIQUE, dirty_line);
    cores[0].write(dirty_line);
    request_wait(1, REQ_READ_SHARED, line);
    request_wait(2, REQ_READ_SHARED, line);
    pick_double(bit_a, bit_b);
    inject(1, bit_a, bit_b, 1);
    for (int i = 0; i < 4; i++) begin
      request(4 + i, REQ_READ_SHARED, fresh_line(0, 70 + i));
      request(4 + i, REQ_READ_SHARED, fresh_line(2, 70 + i));
      request(4 + i, REQ_READ_SHARED, fresh_line(3, 70 + i));
    end
    request(3, REQ_READ_SHARED, fresh_line(1, 70));
    wait_idle();
    recoveries_before = count_recoveries;
    empty_before = count_empty_set_lines;
    poisoned_before = count_poisoned;
    request_wait(4, REQ_READ_SHARED, fresh_line(1, 70));
    expect_count("recoveries", count_recoveries, recoveries_before + 1);
    expect_count("poisoned RecallNotices", count_poisoned, poisoned_before + 1);
    expect_count("SetLines of cores with nothing in the set", count_empty_set_lines, empty_before + 4);
    for (int i = 0; i < 4; i++) begin
      request(i, REQ_READ_SHARED, fresh_line(1, 70));
      request(4 + i, REQ_READ_SHARED, fresh_line(0, 70 + i));
      request(4 + i, REQ_READ_SHARED, fresh_line(2, 70 + i));
      request(4 + i, REQ_READ_SHARED, fresh_line(3, 70 + i));
      request(4 + i, REQ_READ_SHARED, fresh_line(1, 71 + i));
    end
    wait_idle();
    expect_count("recoveries after the set was cleared", count_recoveries, recoveries_before + 1);
    config_read(REG_UNCORRECTABLE);
    config_read(REG_LOG_STATUS);
    log_read(0);
    log_read(1);
    wait_idle();

    $display("errors: two errors in one slice and errors in two slices during a recovery");
    dirty_line = fresh_line(0, 80);
    request_wait(5, REQ_READ_UNIQUE, dirty_line);
    cores[5].write(dirty_line);
    plant_uncorrectable(0, 80, 0, fresh_line(0, 80));
    plant_uncorrectable(0, 81, 1, fresh_line(0, 81));
    plant_uncorrectable(3, 82, 2, fresh_line(3, 82));
    cores[6].answer_delay_min = 80;
    cores[6].answer_delay_max = 80;
    recoveries_before = count_recoveries;
    request(3, REQ_READ_SHARED, fresh_line(0, 80));
    request(4, REQ_READ_SHARED, fresh_line(0, 81));
    request(7, REQ_READ_SHARED, fresh_line(3, 82));
    request(1, REQ_READ_SHARED, fresh_line(0, 83));
    ticks(20);
    status_recovery_expect = 1;
    config_read(REG_STATUS);
    for (int guard = 0; home_expect.size() != 0 || home_queue.size() != 0 || (home_in_valid && !home_taken); guard++) begin
      if (guard > 40)
        fail("the STATUS read during a recovery was not answered");
      tick();
    end
    status_recovery_expect = 0;
    home_hold = 1;
    ticks(60);
    home_hold = 0;
    cores[6].answer_delay_min = 0;
    cores[6].answer_delay_max = 2;
    wait_idle();
    expect_count("recoveries", count_recoveries, recoveries_before + 3);
    config_read(REG_UNCORRECTABLE);
    config_read(REG_LOG_STATUS);
    for (int i = 0; i < 5; i++)
      log_read(i[5:0]);
    wait_idle();

    $display("errors: recovery while the set's last Complete waits at its requester");
    pick_double(bit_a, bit_b);
    inject(1, bit_a, bit_b, 1);
    snp_hold[0] = 1;
    request(0, REQ_READ_SHARED, fresh_line(1, 90));
    ticks(20);
    request(1, REQ_READ_SHARED, fresh_line(1, 90));
    ticks(50);
    if (cores[1].outstanding_count != 1)
      fail("a request on a set whose Complete waits at its requester completed early");
    snp_hold[0] = 0;
    wait_idle();
    expect_count("recoveries", count_recoveries, recoveries_before + 4);

    $display("errors: more recoveries in one slice than it has command credits");
    for (int i = 0; i < COMMAND_CREDITS + 2; i++) begin
      plant_uncorrectable(2, 100 + i, i % CORES, fresh_line(2, 100 + i));
      request_wait((i + 1) % CORES, REQ_READ_SHARED, fresh_line(2, 100 + i));
    end
    expect_count("recoveries", count_recoveries, recoveries_before + 4 + COMMAND_CREDITS + 2);

    $display("errors: random traffic after the recoveries");
    build_pool(256, 64);
    gen_fresh_percent = 30;
    gen_own_percent = 10;
    gen_evict_percent = 20;
    gen_unique_percent = 40;
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 50;
    set_policy(80, 80, 4, 0);
    set_traffic(1, 60);
    run_traffic(1000);
  endtask

  // --------------------------------------------------------------------------
  // configuration registers and the error log

  task automatic test_config();
    home_request_t ignored;
    set_policy(100, 100, 2, 0);
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 0;

    $display("config: reset values");
    for (int number = 0; number < 8; number++)
      config_read(number[5:0]);
    config_read(6'd31);
    config_read(6'd63);
    log_read(6'd0);
    log_read(6'd63);
    wait_idle();

    $display("config: writes, ignored writes and read order");
    config_write(REG_CONTROL, 32'd0);
    config_read(REG_CONTROL);
    config_write(REG_CONTROL, 32'd2);
    config_read(REG_CONTROL);
    config_write(REG_CONTROL, 32'd1);
    config_read(REG_CONTROL);
    config_read(REG_STATUS);
    config_write(REG_CONTROL, 32'd3);
    config_read(REG_CONTROL);
    config_write(REG_STATUS, 32'hFFFF_FFFF);
    config_read(REG_STATUS);
    config_write(6'd6, 32'hFFFF_FFFF);
    config_read(6'd6);
    config_write(6'd63, 32'h1234_5678);
    config_read(6'd63);
    config_write(REG_CORRECTED, 32'hFFFF_FFFF);
    config_read(REG_CORRECTED);
    ignored = '{kind: 2'd3, index: REG_CONTROL, value: 32'h0, mask: '0};
    home_queue.push_back(ignored);
    config_read(REG_CONTROL);
    home_queue.push_back(ignored);
    log_read(6'd5);
    wait_idle();

    $display("config: a correctable error counted and cleared");
    inject(0, random.below(64), 0, 0);
    request_wait(0, REQ_READ_SHARED, fresh_line(0, 7));
    request_wait(1, REQ_READ_SHARED, fresh_line(0, 7));
    config_read(REG_CORRECTED);
    config_write(REG_CORRECTED, 32'd0);
    config_read(REG_CORRECTED);
    wait_idle();

    $display("config: uncorrectable error with the log disabled");
    config_write(REG_CONTROL, 32'd2);
    plant_uncorrectable(3, 10, 2, fresh_line(3, 10));
    request_wait(3, REQ_READ_SHARED, fresh_line(3, 10));
    config_read(REG_UNCORRECTABLE);
    config_read(REG_LOG_STATUS);
    log_read(6'd0);
    config_write(REG_CONTROL, 32'd3);
    wait_idle();
    expect_count("recoveries", count_recoveries, 1);

    $display("config: more than 64 logged errors");
    for (int round = 0; round < 17; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        int unsigned bit_a;
        int unsigned bit_b;
        logic [31:0] value = '0;
        pick_double(bit_a, bit_b);
        value[1:0] = slice[1:0];
        value[7:2] = bit_a[5:0];
        value[13:8] = bit_b[5:0];
        value[14] = 1'b1;
        config_write(REG_INJECT, value);
      end
      wait_idle();
      ticks(24);
      for (int slice = 0; slice < SLICES; slice++)
        request(slice, REQ_READ_SHARED, fresh_line(slice, 20 + round));
      wait_idle();
      for (int slice = 0; slice < SLICES; slice++)
        request(4 + slice, REQ_READ_SHARED, fresh_line(slice, 20 + round));
      wait_idle();
      if (round % 4 == 3) begin
        config_read(REG_UNCORRECTABLE);
        config_read(REG_LOG_STATUS);
      end
    end
    expect_count("recoveries", count_recoveries, 1 + 17 * SLICES);
    config_read(REG_LOG_STATUS);
    config_read(REG_UNCORRECTABLE);
    for (int index = 0; index < LOG_ENTRIES; index++)
      log_read(index[5:0]);
    wait_idle();

    $display("config: clearing the counters and the log");
    config_write(REG_LOG_STATUS, 32'h0000_00FF);
    config_write(REG_UNCORRECTABLE, 32'd0);
    config_read(REG_LOG_STATUS);
    config_read(REG_UNCORRECTABLE);
    log_read(6'd0);
    log_read(6'd1);
    log_read(6'd63);
    wait_idle();
    plant_uncorrectable(1, 200, 5, fresh_line(1, 200));
    request_wait(6, REQ_READ_SHARED, fresh_line(1, 200));
    config_read(REG_LOG_STATUS);
    config_read(REG_UNCORRECTABLE);
    log_read(6'd0);
    log_read(6'd1);
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // backpressure on every ready

  task automatic test_backpressure();
    line_t line;
    line_t other;
    longint unsigned completes_before [CORES];
    longint unsigned total_before;
    longint unsigned queue_full_before;

    $display("backpressure: random readiness on every channel");
    build_pool(512, 64);
    gen_fresh_percent = 30;
    gen_own_percent = 10;
    gen_evict_percent = 20;
    gen_unique_percent = 40;
    gen_config_percent = 3;
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 50;
    set_policy(50, 40, 10, 0);
    set_traffic(1, 70);
    run_traffic(2000);
    gen_config_percent = 0;
    wait_idle();

    $display("backpressure: core 3 holds its snoop ready low for 100 cycles");
    set_policy(100, 100, 2, 0);
    begin
      line_t lines [$] = cores[3].held;
      foreach (lines[i])
        request(3, REQ_CLEAN_EVICT, lines[i]);
      wait_idle();
    end
    gen_enable[3] = 0;
    gen_slice_mask = 4'b1110;
    for (int i = 0; i < 20; i++)
      request(3, REQ_READ_SHARED, fresh_line(0, random.below(SETS)));
    snp_hold[3] = 1;
    for (int c = 0; c < CORES; c++)
      completes_before[c] = count_completes_core[c];
    total_before = count_completes;
    traffic_on = 1;
    ticks(100);
    traffic_on = 0;
    for (int c = 0; c < CORES; c++)
      if (c != 3)
        expect_at_least($sformatf("Completes to core %0d while core 3 stalled", c),
                        count_completes_core[c] - completes_before[c], 1);
    expect_at_least("Completes while core 3 stalled", count_completes - total_before, 50);
    snp_hold[3] = 0;
    wait_idle();
    gen_enable[3] = 1;
    gen_slice_mask = 4'hF;

    $display("backpressure: home output held with a dirty recall pending");
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 0;
    empty_caches();
    line = fresh_line(2, 33);
    other = fresh_line(2, 33);
    reserved[set_key(2, 33)] = 1;
    request_wait(0, REQ_READ_UNIQUE, line);
    cores[0].write(line);
    home_hold = 1;
    request(1, REQ_READ_SHARED, line);
    ticks(15);
    request(2, REQ_READ_SHARED, line);
    request(3, REQ_READ_SHARED, other);
    for (int c = 0; c < 4; c++)
      gen_enable[c] = 0;
    for (int c = 0; c < CORES; c++)
      completes_before[c] = count_completes_core[c];
    traffic_on = 1;
    ticks(100);
    traffic_on = 0;
    if (cores[1].outstanding_count != 1 || cores[2].outstanding_count != 1 || cores[3].outstanding_count != 1)
      fail("a request completed on a set whose RecallNotice is still waiting");
    expect_count("RecallNotices owed", expected_notice_count, 1);
    for (int c = 4; c < CORES; c++)
      expect_at_least($sformatf("Completes to core %0d while the home port stalled", c),
                      count_completes_core[c] - completes_before[c], 1);
    home_hold = 0;
    wait_idle();
    expect_state(0, line, LINE_SHARED);
    expect_state(1, line, LINE_SHARED);
    expect_state(2, line, LINE_SHARED);
    for (int c = 0; c < CORES; c++)
      gen_enable[c] = 1;
    reserved[set_key(2, 33)] = 0;

    $display("backpressure: snoops left unanswered until slice 1 runs out of tracker credits");
    begin
      line_t lines [$];
      int unsigned waiting_most = 0;
      for (int c = 0; c < CORES; c++)
        cores[c].dirty_percent = 0;
      for (int i = 0; i < TRACKER_CREDITS + 8; i++) begin
        lines.push_back(fresh_line(1, 100 + i));
        request(2, REQ_READ_SHARED, lines[i]);
      end
      wait_idle();
      cores[2].answer_delay_min = 300;
      cores[2].answer_delay_max = 300;
      foreach (lines[i])
        request(4 + i % 4, REQ_READ_UNIQUE, lines[i]);
      repeat (250) begin
        tick();
        if (cores[2].snoops.size() > waiting_most)
          waiting_most = cores[2].snoops.size();
      end
      expect_count("snoops waiting at core 2 when slice 1 ran out of tracker credits", waiting_most, TRACKER_CREDITS);
      cores[2].answer_delay_min = 0;
      cores[2].answer_delay_max = 2;
      wait_idle();
    end

    $display("backpressure: every core into one slice until its queue is full");
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 50;
    gen_slice_mask = 4'b0100;
    queue_full_before = count_queue_full;
    set_traffic(1, 100);
    run_traffic(300);
    gen_slice_mask = 4'hF;
    expect_at_least("cycles with a request refused", count_queue_full - queue_full_before, 1);
    wait_idle();

    $display("backpressure: random readiness again, responses in order");
    set_policy(30, 30, 16, 1);
    set_traffic(1, 50);
    run_traffic(1200);
  endtask

  // --------------------------------------------------------------------------
  // reset in mid-traffic

  task automatic test_reset();
    build_pool(256, 32);
    gen_fresh_percent = 30;
    gen_own_percent = 10;
    gen_evict_percent = 20;
    gen_unique_percent = 40;
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 50;
    set_policy(70, 70, 5, 0);
    for (int round = 0; round < 3; round++) begin
      int unsigned first_before;
      set_traffic(1, 80);
      ticks(random.between(300, 900));
      apply_reset(random.between(4, 10));

      // present requests and a STATUS read during the sweep, to be taken in the first ready cycle
      for (int c = 0; c < CORES; c++)
        request(c, (c % 2) ? REQ_READ_UNIQUE : REQ_READ_SHARED, fresh_line(c % SLICES, random.below(SETS)));
      config_read(REG_STATUS);
      first_before = first_cycle_accepts;
      wait_ready();
      expect_count("requests taken in the first ready cycle", first_cycle_accepts - first_before, CORES);
      if (!first_cycle_home)
        fail("the STATUS read was not taken in the first ready cycle");
      first_cycle_home = 0;
      ticks(random.between(100, 400));
    end
    traffic_on = 0;
  endtask

  // --------------------------------------------------------------------------
  // memory BIST

  task automatic run_mbist(bit expect_fail);
    $display("  cycle %0d: test_mbist_en rises", cycle);
    start_mbist();
    while (mbist_state != 2)
      tick();
    if (mbist_fail_seen != expect_fail)
      fail($sformatf("test_mbist_fail is %0d, expected %0d", mbist_fail_seen, expect_fail));
    ticks(20);
  endtask

  task automatic test_mbist();
    build_pool(256, 32);
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 50;
    set_policy(90, 90, 3, 0);
    set_traffic(1, 60);
    run_traffic(600);
    wait_idle();
    empty_caches();

    $display("mbist: run with test_mbist_en after the caches are emptied");
    config_write(REG_CONTROL, 32'd1);
    wait_idle();
    run_mbist(0);

    // a request and a read wait through the end of BIST and the sweep
    request(0, REQ_READ_SHARED, fresh_line(0, 5));
    request(5, REQ_READ_UNIQUE, fresh_line(1, 5));
    config_read(REG_CONTROL);
    ticks(10);
    $display("  cycle %0d: test_mbist_en falls", cycle);
    mbist_enable = 0;
    first_cycle_home = 0;
    begin
      int unsigned first_before = first_cycle_accepts;
      wait_ready();
      expect_count("requests taken in the first ready cycle", first_cycle_accepts - first_before, 2);
    end
    if (!first_cycle_home)
      fail("the CONTROL read was not taken in the first ready cycle");
    wait_idle();

    $display("mbist: every set starts empty after BIST");
    for (int slice = 0; slice < SLICES; slice++) begin
      int unsigned sets [3] = '{0, 129, 255};
      foreach (sets[s]) begin
        for (int i = 0; i <= WAYS; i++)
          request((slice + i) % CORES, REQ_READ_SHARED, fresh_line(slice, sets[s]));
      end
    end
    wait_idle();
    run_traffic(500);
    wait_idle();

    $display("mbist: reset clears test_mbist_done");
    apply_reset(6);
    wait_ready();
    run_traffic(300);
  endtask

  task automatic test_mbist_failure();
    string macros [3] = '{"fakeram_256x64", "fakeregfile_64x64", "fakeram7_64x28"};
    int unsigned depths [3] = '{256, 64, 64};
    int unsigned widths [3] = '{64, 64, 28};
    set_policy(100, 100, 2, 0);
    for (int m = 0; m < 3; m++) begin
      $display("mbist_fail: stuck-at fault in %s", macros[m]);
      sf_fault_pkg::stuck_enable = 1'b1;
      sf_fault_pkg::stuck_macro = macros[m];
      sf_fault_pkg::stuck_address = random.below(depths[m]);
      sf_fault_pkg::stuck_bit = random.below(widths[m]);
      sf_fault_pkg::stuck_value = random.chance(50);
      run_mbist(1);
      sf_fault_pkg::stuck_enable = 1'b0;
      mbist_enable = 0;
      wait_ready();
    end
    $display("mbist_fail: a clean run clears test_mbist_fail");
    run_mbist(0);
    mbist_enable = 0;
    wait_ready();
    build_pool(128, 16);
    set_traffic(1, 50);
    run_traffic(400);
  endtask

  // --------------------------------------------------------------------------
  // random mixed traffic with a recovery and a correction in the middle

  task automatic test_random();
    int unsigned error_slice = random.below(SLICES);
    int unsigned error_set = random.below(SETS);
    int unsigned holder = random.below(CORES);
    int unsigned trigger = (holder + 1 + random.below(CORES - 1)) % CORES;
    int unsigned bit_a;
    int unsigned bit_b;
    line_t line;
    longint unsigned empty_before;
    longint unsigned recoveries_before;

    reserved[set_key(error_slice, error_set)] = 1;
    build_pool(random.between(32, 2048), random.between(4, 512));
    gen_fresh_percent = random.between(0, 50);
    gen_own_percent = random.between(0, 20);
    gen_evict_percent = random.between(5, 35);
    gen_unique_percent = random.between(10, 70);
    gen_config_percent = 2;
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = random.between(0, 100);
    set_policy(random.between(40, 100), random.between(30, 100), random.between(0, 12), random.chance(30));
    $display("random: pool of %0d lines, fresh %0d%%, evict %0d%%, unique %0d%%, snoop ready %0d%%, home ready %0d%%",
             pool.size(), gen_fresh_percent, gen_evict_percent, gen_unique_percent, snp_ready_percent,
             home_ready_percent);
    set_traffic(1, random.between(30, 100));
    ticks(1200);

    // drain one slice, then leave an error in an entry held by one core only
    $display("random: recovery of slice %0d set %0d, line held by core %0d", error_slice, error_set, holder);
    gen_slice_mask[error_slice] = 0;
    wait_slice_quiet(error_slice);
    pick_double(bit_a, bit_b);
    config_write(REG_INJECT, {17'b0, 1'b1, bit_b[5:0], bit_a[5:0], error_slice[1:0]});
    wait_home_sent();
    ticks(24);
    line = fresh_line(error_slice, error_set);
    request(holder, REQ_READ_UNIQUE, line);
    wait_request_done(holder, line);
    if (random.chance(50))
      cores[holder].write(line);
    gen_slice_mask[error_slice] = 1;
    empty_before = count_empty_set_lines;
    recoveries_before = count_recoveries;
    request(trigger, REQ_READ_SHARED, fresh_line(error_slice, error_set));
    ticks(800);

    // a single-bit error in another slice
    gen_slice_mask[(error_slice + 1) % SLICES] = 0;
    wait_slice_quiet((error_slice + 1) % SLICES);
    config_write(REG_INJECT, {24'b0, 6'(random.below(64)), 2'((error_slice + 1) % SLICES)});
    wait_home_sent();
    ticks(24);
    line = fresh_line((error_slice + 1) % SLICES, random.below(SETS));
    request(holder, REQ_READ_SHARED, line);
    wait_request_done(holder, line);
    gen_slice_mask = 4'hF;
    ticks(1200);
    traffic_on = 0;
    wait_idle();
    expect_count("recoveries", count_recoveries, recoveries_before + 1);
    expect_count("SetLines of cores with nothing in the set", count_empty_set_lines, empty_before + CORES - 1);
  endtask
