// Catfish-SF testbench runs

  // --------------------------------------------------------------------------
  // replacement sweep: every set of every slice is filled, touched and missed

  localparam int unsigned SWEEP_ACTIVE = 12;
  localparam int unsigned SWEEP_PAIR = 6;
  localparam int unsigned SWEEP_TOUCH = 7;
  localparam int unsigned SWEEP_MISS = 9;
  localparam int unsigned SWEEP_DONE = 10;

  int unsigned     sweep_next_set [SLICES];
  int unsigned     sweep_active [SLICES][$];
  int unsigned     sweep_stage [SLICES*SETS];
  int unsigned     sweep_issued [SLICES*SETS];
  int unsigned     sweep_done [SLICES*SETS];
  int unsigned     sweep_finished = 0;
  int unsigned     sweep_steered = 0;
  longint unsigned sweep_progress = 0;

  // six single fills, two fills that contend for the set, two touches and a miss
  function automatic int unsigned sweep_width(int unsigned stage);
    return (stage == SWEEP_PAIR) ? 2 : 1;
  endfunction

  // The touches leave way 4, 2 or 6 as the victim, never way 0 as after reset,
  // and differ between neighbouring sets. Ways 0 and 4 are filled shared, so
  // that a touch needs no snoop.
  function automatic int unsigned sweep_touch_way(int unsigned set, int unsigned stage);
    case (set % 3)
      0:       return 0;
      1:       return (stage == SWEEP_TOUCH) ? 0 : 4;
      default: return (stage == SWEEP_TOUCH) ? 4 : 0;
    endcase
  endfunction

  function automatic void sweep_start();
    for (int slice = 0; slice < SLICES; slice++) begin
      sweep_active[slice].delete();
      for (int set = 0; set < SETS; set++) begin
        sweep_stage[set_key(slice, set)] = 0;
        sweep_issued[set_key(slice, set)] = 0;
        sweep_done[set_key(slice, set)] = 0;
      end
      for (int set = 0; set < SWEEP_ACTIVE; set++)
        sweep_active[slice].push_back(set);
      sweep_next_set[slice] = SWEEP_ACTIVE;
    end
    sweep_finished = 0;
    sweep_steered = 0;
    sweep_progress = cycle;
    sweep_on = 1;
  endfunction

  // the next request of core c: the slices in turn, and in a slice the first set with a step to issue
  function automatic bit sweep_pick(int unsigned c, output logic [1:0] opcode, output line_t line);
    opcode = REQ_READ_SHARED;
    line = '0;
    for (int attempt = 0; attempt < SLICES; attempt++) begin
      int unsigned slice = gen_next_slice[c];
      gen_next_slice[c] = (slice + 1) % SLICES;
      foreach (sweep_active[slice][i]) begin
        int unsigned set = sweep_active[slice][i];
        int unsigned key = set_key(slice, set);
        int unsigned stage = sweep_stage[key];
        if (sweep_issued[key] >= sweep_width(stage))
          continue;
        sweep_issued[key]++;

        if (stage == SWEEP_TOUCH || stage == SWEEP_TOUCH + 1) begin
          for (int way = 0; way < WAYS; way++)
            if (directory.states[slice][set][way] == STATE_INVALID)
              fail($sformatf("bench: slice %0d set %0d is not full before its touch", slice, set));
          line = make_line(slice, set, directory.tags[slice][set][sweep_touch_way(set, stage)]);
        end
        else begin
          if (stage == SWEEP_MISS) begin
            if (directory.plru_victim(slice, set) == 0)
              fail($sformatf("bench: the touch left slice %0d set %0d with its reset victim", slice, set));
            sweep_steered++;
          end
          if (stage != 0 && stage != 4 && random.chance(gen_unique_percent))
            opcode = REQ_READ_UNIQUE;
          line = fresh_line(slice, set);
        end
        return 1;
      end
    end
    return 0;
  endfunction

  // a Complete of the sweep was taken: move its set on, and start the next set when one ends
  function automatic void sweep_completed(line_t line);
    int unsigned slice = line_slice(line);
    int unsigned set = line_set(line);
    int unsigned key = line_key(line);
    if (sweep_stage[key] >= SWEEP_DONE || sweep_done[key] >= sweep_issued[key])
      return;
    sweep_done[key]++;
    sweep_progress = cycle;
    if (sweep_done[key] < sweep_width(sweep_stage[key]))
      return;
    sweep_stage[key]++;
    sweep_issued[key] = 0;
    sweep_done[key] = 0;
    if (sweep_stage[key] != SWEEP_DONE)
      return;
    sweep_finished++;
    foreach (sweep_active[slice][i])
      if (sweep_active[slice][i] == set) begin
        sweep_active[slice].delete(i);
        break;
      end
    if (sweep_next_set[slice] < SETS) begin
      sweep_active[slice].push_back(sweep_next_set[slice]);
      sweep_next_set[slice]++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // workload: every core issues back to back to all slices

  task automatic test_workload();
    longint unsigned window_length = 3000;
    real start_ns;
    real end_ns;
    real rate;
    $display("workload: power virus, all cores back to back over every set of every slice, snoops answered at once");
    set_policy(100, 100, 1, 0);
    gen_config_percent = 5;
    gen_unique_percent = 40;
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 50;
    traffic_on = 1;
    sweep_start();
    ticks(1000);

    // count Completes over whole cycles
    window_completes = 0;
    window_active = 1;
    start_ns = $realtime;
    ticks(window_length);
    window_active = 0;
    end_ns = $realtime;
    rate = real'(window_completes) / real'(window_length);
    $display("  %0d Completes in %0d cycles", window_completes, window_length);
    $display("FIGURE requests_per_cycle %0.3f", rate);
    $display("FIGURE workload_window_start_ns %0.1f", start_ns);
    $display("FIGURE workload_window_end_ns %0.1f", end_ns);

    // finish the sweep: a set that never finishes has lost its busy bit or its release
    while (sweep_finished != SLICES * SETS) begin
      if (cycle - sweep_progress > 500)
        fail($sformatf("the replacement sweep stalled with %0d of %0d sets done", sweep_finished, SLICES * SETS));
      tick();
    end
    sweep_on = 0;
    traffic_on = 0;
    expect_count("sets filled, touched and missed", sweep_finished, SLICES * SETS);
    expect_count("misses whose victim the touch had moved", sweep_steered, SLICES * SETS);

    stream_throughput();
  endtask

  // --------------------------------------------------------------------------
  // throughput when each request goes to a slice of its own choosing

  localparam int unsigned STREAM_LINES = 12;

  localparam int unsigned STREAM_RANDOM = 0;
  localparam int unsigned STREAM_IN_TURN = 1;
  localparam int unsigned STREAM_ONE_SLICE = 2;

  // The random-slice rate of one window varies by about 1.1 / sqrt(cycles) between
  // seeds, so its window is long. The other two streams hold 2.0 in short windows.
  localparam int unsigned STREAM_WARMUP = 1000;
  localparam int unsigned STREAM_WINDOW = 24000;
  localparam int unsigned STREAM_SHORT_WARMUP = 500;
  localparam int unsigned STREAM_SHORT_WINDOW = 2000;

  int unsigned     stream_mode = STREAM_RANDOM;
  line_t           stream_lines [CORES][SLICES][$];

  // Reads of fresh lines in a random set, half ReadShared and half ReadUnique. A core
  // that holds more than STREAM_LINES lines of the chosen slice evicts its oldest there.
  function automatic bit stream_pick(int unsigned c, output logic [1:0] opcode, output line_t line);
    int unsigned slice;
    case (stream_mode)
      STREAM_RANDOM: slice = random.below(SLICES);
      STREAM_IN_TURN: begin
        slice = gen_next_slice[c];
        gen_next_slice[c] = (slice + 1) % SLICES;
      end
      default: slice = c % SLICES;
    endcase

    while (stream_lines[c][slice].size() > STREAM_LINES) begin
      line = stream_lines[c][slice][0];
      if (cores[c].has_outstanding(line))
        break;
      void'(stream_lines[c][slice].pop_front());
      if (cores[c].holds(line)) begin
        opcode = evict_opcode(c, line);
        return 1;
      end
    end

    opcode = random.chance(50) ? REQ_READ_UNIQUE : REQ_READ_SHARED;
    line = fresh_line(slice, random.below(SETS));
    stream_lines[c][slice].push_back(line);
    return 1;
  endfunction

  task automatic measure_stream(int unsigned mode, int unsigned warmup, int unsigned window, output real completes_rate,
                                output real accepted_rate);
    longint unsigned completes_before;
    longint unsigned accepted_before;
    stream_mode = mode;
    ticks(warmup);
    completes_before = count_completes;
    accepted_before = count_accepted;
    ticks(window);
    completes_rate = real'(count_completes - completes_before) / real'(window);
    accepted_rate = real'(count_accepted - accepted_before) / real'(window);
  endtask

  // Every core sends back to back with every ready input at 1, first with a random
  // slice for each request, then visiting the slices in turn, then each core on one
  // slice. Only the first gives a figure, and no rate fails the run.
  task automatic stream_throughput();
    real completes_rate;
    real accepted_rate;
    $display("workload: every line evicted before the slice-choice streams");
    empty_caches(10000);
    for (int c = 0; c < CORES; c++)
      for (int slice = 0; slice < SLICES; slice++)
        stream_lines[c][slice].delete();
    set_policy(100, 100, 1, 0);
    cycle_limit = cycle + STREAM_WARMUP + STREAM_WINDOW + 2 * (STREAM_SHORT_WARMUP + STREAM_SHORT_WINDOW) + 5000;
    stream_on = 1;

    $display("workload: a random slice for each request, %0d cycles after %0d of warm-up", STREAM_WINDOW,
             STREAM_WARMUP);
    measure_stream(STREAM_RANDOM, STREAM_WARMUP, STREAM_WINDOW, completes_rate, accepted_rate);
    $display("  %0.4f Completes and %0.4f requests accepted a cycle", completes_rate, accepted_rate);
    $display("FIGURE requests_per_cycle_random_slices %0.3f", completes_rate);

    $display("workload: the slices in turn, %0d cycles after %0d of warm-up", STREAM_SHORT_WINDOW, STREAM_SHORT_WARMUP);
    measure_stream(STREAM_IN_TURN, STREAM_SHORT_WARMUP, STREAM_SHORT_WINDOW, completes_rate, accepted_rate);
    $display("  %0.4f Completes and %0.4f requests accepted a cycle", completes_rate, accepted_rate);
    $display("workload: each core on one slice, %0d cycles after %0d of warm-up", STREAM_SHORT_WINDOW,
             STREAM_SHORT_WARMUP);
    measure_stream(STREAM_ONE_SLICE, STREAM_SHORT_WARMUP, STREAM_SHORT_WINDOW, completes_rate, accepted_rate);
    $display("  %0.4f Completes and %0.4f requests accepted a cycle", completes_rate, accepted_rate);
    stream_on = 0;
    wait_idle();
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

  // latency of slice 0 for arrivals on the parity of the last reset edge, after the first reset
  int unsigned first_phase_latency;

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
    check_slot_phases();
    first_phase_latency = latency_by_phase[0][reset_end_cycle % 2];

    // the slot phase starts again at every reset, so measure once more after a reset
    // that ends on the other parity
    begin
      longint unsigned first_end = reset_end_cycle;
      wait_idle();
      apply_reset(((cycle + 4 - first_end) % 2 == 0) ? 5 : 4);
      if ((reset_end_cycle - first_end) % 2 == 0)
        fail("bench: the second reset ended on the parity of the first");
      wait_ready();
      for (int slice = 0; slice < SLICES; slice++)
        for (int parity = 0; parity < 2; parity++) begin
          latency_seen[slice][parity] = 0;
          latency_by_phase[slice][parity] = 0;
        end
      $display("latency: every slice and arrival parity after a reset ended at edge parity %0d", reset_end_cycle % 2);
      for (int slice = 0; slice < SLICES; slice++)
        for (int parity = 0; parity < 2; parity++)
          latency_request((slice + 2 * parity) % CORES, REQ_READ_SHARED, fresh_line(slice, random.below(SETS)), parity);
      check_slot_phases();
      if (latency_by_phase[0][reset_end_cycle % 2] != first_phase_latency)
        fail($sformatf("idle lookups of slice 0 arriving on the parity of the reset's last edge took %0d cycles after the first reset and %0d after the second, so the slot phase does not start again at reset",
                       first_phase_latency, latency_by_phase[0][reset_end_cycle % 2]));
    end
    latency_enable = 0;
    $display("FIGURE lookup_latency_cycles %0d", latency_worst);
  endtask

  // Slices 0 and 2 run one slot phase and slices 1 and 3 the other. An idle lookup
  // that reaches its queue a cycle after the slot waits one edge, so its latency
  // follows the parity of its arrival edge, in opposite senses on the two pairs.
  function automatic void check_slot_phases();
    int unsigned early = latency_by_phase[0][0];
    int unsigned late = latency_by_phase[0][1];
    for (int slice = 0; slice < SLICES; slice++)
      for (int parity = 0; parity < 2; parity++)
        if (latency_seen[slice][parity] == 0)
          fail($sformatf("no lookup of slice %0d was accepted at an edge of parity %0d", slice, parity));
    if (early + 1 != late && late + 1 != early)
      fail($sformatf("idle lookups of slice 0 took %0d and %0d cycles at the two arrival parities, not one edge apart",
                     early, late));
    for (int slice = 1; slice < SLICES; slice++)
      for (int parity = 0; parity < 2; parity++)
        if (latency_by_phase[slice][parity] != latency_by_phase[0][(parity + slice) % 2])
          fail($sformatf("idle lookups of slice %0d took %0d cycles at arrival parity %0d, but slice 0 takes %0d at parity %0d, so the slices do not run the slot phases of their pairs",
                         slice, latency_by_phase[slice][parity], parity, latency_by_phase[0][(parity + slice) % 2],
                         (parity + slice) % 2));
    $display("  slot phases: slices 0 and 2 take %0d and %0d cycles at arrival parities 0 and 1, slices 1 and 3 the reverse",
             early, late);
  endfunction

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

    contend_for_sets();
    hold_every_set();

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

  function automatic int unsigned open_recoveries();
    int unsigned count = 0;
    for (int key = 0; key < SLICES * SETS; key++)
      count += tracks[key].open && tracks[key].recovery;
    return count;
  endfunction

  // Every set of every slice in turn is held busy by a snoop whose Ack comes late,
  // while a recovery in each slice clears and releases another set. A request that
  // reaches a busy set after the clear must then wait for the snoop's lookup. A
  // round holds eight sets of each slice, as many requests as a queue takes.
  localparam int unsigned HOLD_SETS = 8;
  localparam int unsigned HOLD_ROUNDS = SETS / HOLD_SETS;
  localparam int unsigned HOLD_ACK_DELAY = 200;

  task automatic hold_every_set();
    longint unsigned start = cycle;
    $display("sharing: every set of every slice held busy by a late Ack through a recovery's clear");
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 0;
    set_policy(100, 100, 2, 0);
    empty_caches();
    for (int round = 0; round < HOLD_ROUNDS; round++)
      hold_round(round);
    $display("  cycle %0d: %0d sets held in %0d cycles", cycle, SLICES * SETS, cycle - start);
  endtask

  // the sets of a round are round, round + 32, ... round + 224
  function automatic int unsigned hold_set(int unsigned round, int unsigned index);
    return round + HOLD_ROUNDS * index;
  endfunction

  task automatic hold_round(int unsigned round);
    int unsigned     error_set = hold_set((round + HOLD_ROUNDS / 2) % HOLD_ROUNDS, round % HOLD_SETS);
    line_t           shared_line [SLICES][HOLD_SETS];
    line_t           late_line [SLICES][HOLD_SETS];
    line_t           trigger [SLICES];
    longint unsigned recoveries_before = count_recoveries;
    longint unsigned start;
    bit              waiting;

    // an uncorrectable entry in a set of another round in every slice, and then a
    // line in each held set, shared by one core
    for (int slice = 0; slice < SLICES; slice++) begin
      int unsigned bit_a;
      int unsigned bit_b;
      pick_double(bit_a, bit_b);
      config_write(REG_INJECT, {17'b0, 1'b1, 6'(bit_b), 6'(bit_a), 2'(slice)});
    end
    wait_home_sent();
    for (int slice = 0; slice < SLICES; slice++)
      request(slice, REQ_READ_SHARED, fresh_line(slice, error_set), cycle + INJECT_LEAD + 1);
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 0; index < HOLD_SETS; index++) begin
        shared_line[slice][index] = fresh_line(slice, hold_set(round, index));
        request((slice + index) % CORES, REQ_READ_SHARED, shared_line[slice][index], cycle + INJECT_LEAD + 6);
      end
    wait_idle(2000, 2);

    // the next core reads each line unique, and the sharer answers the snoop late
    for (int c = 0; c < CORES; c++) begin
      cores[c].answer_delay_min = HOLD_ACK_DELAY;
      cores[c].answer_delay_max = HOLD_ACK_DELAY;
    end
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 0; index < HOLD_SETS; index++)
        request((slice + index + 1) % CORES, REQ_READ_UNIQUE, shared_line[slice][index]);
    start = cycle;
    do begin
      tick();
      waiting = 0;
      for (int slice = 0; slice < SLICES; slice++)
        for (int index = 0; index < HOLD_SETS; index++)
          waiting |= cores[(slice + index) % CORES].holds(shared_line[slice][index]);
      if (cycle - start > 100)
        fail({"bench: the snoops of the held sets did not arrive:", pending_text()});
    end while (waiting);
    set_policy(100, 100, 2, 0);

    // a recovery in every slice, which clears and releases its set
    for (int slice = 0; slice < SLICES; slice++) begin
      trigger[slice] = fresh_line(slice, error_set);
      request((slice + 4) % CORES, REQ_READ_SHARED, trigger[slice]);
    end
    do begin
      tick();
      waiting = count_recoveries - recoveries_before != SLICES || open_recoveries() != 0;
      for (int slice = 0; slice < SLICES; slice++)
        waiting |= cores[(slice + 4) % CORES].has_outstanding(trigger[slice]);
      if (cycle - start > HOLD_ACK_DELAY - 60)
        fail({"bench: the recoveries did not finish well ahead of the late Acks:", pending_text()});
    end while (waiting);

    // a new line in every held set; each request must wait in its queue
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 0; index < HOLD_SETS; index++) begin
        late_line[slice][index] = fresh_line(slice, hold_set(round, index));
        request((slice + index + 2) % CORES, REQ_READ_SHARED, late_line[slice][index]);
      end
    ticks(30);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < HOLD_SETS; index++) begin
        int unsigned late = (slice + index + 2) % CORES;
        if (!cores[(slice + index + 1) % CORES].has_outstanding(shared_line[slice][index]))
          fail($sformatf("bench: the late Ack on slice %0d set %0d came before the check", slice, hold_set(round, index)));
        if (!cores[late].has_outstanding(late_line[slice][index]))
          fail($sformatf("a request on slice %0d set %0d completed while a snoop of an earlier lookup there waited for its Ack",
                         slice, hold_set(round, index)));
        if (cores[late].outstanding[late_line[slice][index]][0].accept_cycle == 0)
          fail($sformatf("bench: the request on held slice %0d set %0d was not taken", slice, hold_set(round, index)));
      end
    end

    // the sharers answer now
    for (int c = 0; c < CORES; c++)
      foreach (cores[c].answers[i])
        cores[c].answers[i].ready_cycle = cycle;
    wait_idle(2000, 2);
  endtask

  // Many cores on different lines of one set, in sets whose numbers hold every
  // set-address bit at 0 and at 1. The sets are first held busy by snoops whose
  // Acks come late, while a recovery in each slice clears and releases another
  // set, and then a new request arrives on each of them. More requests follow
  // with slow snoop readiness and answers out of order.
  task automatic contend_for_sets();
    int unsigned sets [8] = '{8'h00, 8'hFF, 8'h0F, 8'hF0, 8'h33, 8'hCC, 8'h55, 8'hAA};
    int unsigned error_set = 8'h3C;
    line_t       shared_line [SLICES][8];
    line_t       owned_line [SLICES][8];
    longint unsigned recoveries_before = count_recoveries;
    longint unsigned recovery_start;

    $display("sharing: many cores on one set, held busy through a recovery's clear in every slice");
    set_policy(100, 100, 2, 0);
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 100;

    // a line shared by two cores and a line owned dirty by a third, in every set
    foreach (sets[s]) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        int unsigned first = (slice + s) % CORES;
        shared_line[slice][s] = fresh_line(slice, sets[s]);
        owned_line[slice][s] = fresh_line(slice, sets[s]);
        request(first, REQ_READ_SHARED, shared_line[slice][s]);
        request((first + 1) % CORES, REQ_READ_SHARED, shared_line[slice][s]);
        request((first + 2) % CORES, REQ_READ_UNIQUE, owned_line[slice][s]);
      end
    end
    wait_idle();
    for (int slice = 0; slice < SLICES; slice++) begin
      int unsigned bit_a;
      int unsigned bit_b;
      pick_double(bit_a, bit_b);
      config_write(REG_INJECT, {17'b0, 1'b1, 6'(bit_b), 6'(bit_a), 2'(slice)});
    end
    wait_home_sent();
    for (int slice = 0; slice < SLICES; slice++)
      request(slice, REQ_READ_SHARED, fresh_line(slice, error_set), cycle + INJECT_LEAD + 1);
    wait_idle();

    // snoops answered 250 cycles late keep the sets busy through the recoveries
    for (int c = 0; c < CORES; c++) begin
      cores[c].answer_delay_min = 250;
      cores[c].answer_delay_max = 250;
    end
    foreach (sets[s])
      for (int slice = 0; slice < SLICES; slice++)
        request((slice + s + 3) % CORES, REQ_READ_UNIQUE, shared_line[slice][s]);
    ticks(30);
    set_policy(100, 100, 2, 0);
    recovery_start = cycle;
    for (int slice = 0; slice < SLICES; slice++)
      request((slice + 6) % CORES, REQ_READ_SHARED, fresh_line(slice, error_set));
    while (count_recoveries - recoveries_before != SLICES || open_recoveries() != 0) begin
      if (cycle - recovery_start > 180)
        fail({"the recoveries did not finish while the other sets were busy:", pending_text()});
      tick();
    end
    $display("  cycle %0d: recoveries done after %0d cycles, new requests on the busy sets", cycle, cycle - recovery_start);
    foreach (sets[s])
      for (int slice = 0; slice < SLICES; slice++)
        request((slice + s + 4) % CORES, REQ_READ_SHARED, fresh_line(slice, sets[s]));

    // more requests on the same sets from the remaining cores
    set_policy(40, 70, 12, 0);
    foreach (sets[s]) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        int unsigned first = (slice + s) % CORES;
        request((first + 5) % CORES, REQ_READ_SHARED, owned_line[slice][s]);
        request((first + 6) % CORES, REQ_READ_UNIQUE, shared_line[slice][s]);
        request((first + 7) % CORES, REQ_READ_UNIQUE, fresh_line(slice, sets[s]));
      end
    end
    wait_idle();
    expect_count("recoveries during the contention", count_recoveries - recoveries_before, SLICES);
    set_policy(100, 100, 3, 0);
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 0;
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
    run_traffic(1500);
  endtask

  // --------------------------------------------------------------------------
  // single-bit errors in every stored bit of every way of every slice

  localparam int unsigned CORRECTION_SETS = 64;
  localparam int unsigned CORRECTION_FIRST_SET = 128;
  localparam int unsigned CORRECTION_CHECK_SETS = 8;

  // A lookup is accepted this many cycles after its INJECT write, so that the
  // pulse has reached the slice before the lookup writes its entry.
  localparam longint unsigned INJECT_LEAD = 2;

  function automatic int unsigned correction_bit(int unsigned slice, int unsigned index, int unsigned way);
    return (index + 9 * way + 17 * slice) % 64;
  endfunction

  function automatic int unsigned correction_holder(int unsigned slice, int unsigned index, int unsigned way);
    return (slice + index + way) % CORES;
  endfunction

  // one lookup on each checked set of every slice, on the line in the chosen way
  task automatic correction_pass(int unsigned way, bit take_unique, int unsigned sets);
    for (int index = 0; index < sets; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        int unsigned set = CORRECTION_FIRST_SET + index;
        int unsigned holder = correction_holder(slice, index, way);
        line_t line = make_line(slice, set, directory.tags[slice][set][way]);
        if (directory.find_way(slice, set, line_tag(line)) != way || !cores[holder].holds(line))
          fail($sformatf("bench: line %s is not where the correction sweep put it", line_text(line)));
        if (take_unique)
          request((holder + 1 + slice) % CORES, REQ_READ_UNIQUE, line);
        else
          request(holder, REQ_READ_SHARED, line);
      end
    end
    wait_idle();
  endtask

  // Every slice runs a chain of single-bit injections, one lookup each: the
  // lookup writes the injected way and corrects the way that the previous
  // round of its set left flipped. Way w of the swept sets receives every bit.
  task automatic sweep_corrections();
    int unsigned     link [SLICES];
    int unsigned     stage [SLICES];
    int unsigned     holder [SLICES];
    line_t           line [SLICES];
    int unsigned     chains_left = SLICES;
    longint unsigned progress = cycle;
    longint unsigned corrected_before = count_corrected_lookups;
    longint unsigned expected;

    $display("errors: %0d single-bit injections, every bit of every way of every slice", SLICES * WAYS * 64);
    set_policy(100, 100, 1, 0);
    for (int slice = 0; slice < SLICES; slice++) begin
      link[slice] = 0;
      stage[slice] = 0;
    end

    while (chains_left != 0) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        int unsigned way = link[slice] / CORRECTION_SETS;
        int unsigned index = link[slice] % CORRECTION_SETS;
        int unsigned set = CORRECTION_FIRST_SET + index;
        int unsigned bit_index = correction_bit(slice, index, way);
        // check the finished link first, so that the next INJECT leaves in this cycle
        if (stage[slice] == 3 && !cores[holder[slice]].has_outstanding(line[slice])) begin
          if (directory.find_way(slice, set, line_tag(line[slice])) != way
              || directory.flips[slice][set][way] != (64'h1 << bit_index))
            fail($sformatf("bench: injection %0d of slice %0d did not land in way %0d of set %0d", link[slice], slice,
                           way, set));
          link[slice]++;
          stage[slice] = 0;
          progress = cycle;
          if (link[slice] == WAYS * CORRECTION_SETS)
            chains_left--;
          way = link[slice] / CORRECTION_SETS;
          index = link[slice] % CORRECTION_SETS;
          set = CORRECTION_FIRST_SET + index;
          bit_index = correction_bit(slice, index, way);
        end

        case (stage[slice])
          0: if (link[slice] < WAYS * CORRECTION_SETS) begin
            inject_accept_cycle[slice] = 0;
            config_write(REG_INJECT, {24'b0, 6'(bit_index), 2'(slice)});
            stage[slice] = 1;
          end
          1: if (inject_accept_cycle[slice] != 0) begin
            holder[slice] = correction_holder(slice, index, way);
            line[slice] = fresh_line(slice, set);
            request(holder[slice], (index % 3 == 1) ? REQ_READ_UNIQUE : REQ_READ_SHARED, line[slice],
                    inject_accept_cycle[slice] + INJECT_LEAD);
            stage[slice] = 2;
          end
          2: if (cores[holder[slice]].has_outstanding(line[slice]))
            stage[slice] = 3;
          default: ;
        endcase
      end
      if (cycle - progress > 200)
        fail({"an injection chain stopped:", pending_text()});
      tick();
    end
    wait_idle();
    $display("  cycle %0d: injections done, %0d corrected lookups so far", cycle, count_corrected_lookups - corrected_before);
    config_read(REG_CORRECTED);

    // with write-back off the last flip stays, so that two lookups both correct it
    config_write(REG_CONTROL, 32'd1);
    wait_idle();
    correction_pass(0, 0, CORRECTION_CHECK_SETS);
    correction_pass(0, 0, CORRECTION_CHECK_SETS);
    config_write(REG_CONTROL, 32'd3);
    config_read(REG_CORRECTED);
    wait_idle();

    // The first pass writes the last flip back; the second must then find no error,
    // since a way written back wrongly would still hold one.
    correction_pass(0, 1, CORRECTION_SETS);
    correction_pass(WAYS - 1, 1, CORRECTION_SETS);
    config_read(REG_CORRECTED);
    wait_idle();
    expected = SLICES * ((WAYS - 1) * CORRECTION_SETS + 2 * CORRECTION_CHECK_SETS + CORRECTION_SETS);
    expect_count("corrected lookups in the injection sweep", count_corrected_lookups - corrected_before, expected);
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
    longint unsigned corrected_base;
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 0;
    sweep_corrections();
    corrected_base = count_corrected_lookups;
    set_policy(100, 100, 2, 0);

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
    expect_count("corrected lookups", count_corrected_lookups - corrected_base, 3);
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
    expect_count("corrected lookups", count_corrected_lookups - corrected_base, 7);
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
    run_traffic(600);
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

    writes_behind_reads();
    clears_meeting_events();
  endtask

  // home_out_ready stays low this long after the reads and the write are sent
  localparam int unsigned BEHIND_HOLD = 60;

  // Hold home_out_ready low with a RecallNotice waiting in the home output, then send
  // three ConfigReads and the write back to back. The first read's data waits behind
  // the notice, the second's in the registers and the third at the head of the home
  // input. Core c reads the line a lead of cycles after the write is accepted.
  task automatic write_behind_reads(logic [5:0] number, logic [31:0] value, int unsigned c, line_t line,
                                    int unsigned lead);
    int unsigned     owner = (c + 3) % CORES;
    int unsigned     reader = (c + 5) % CORES;
    line_t           dirty_line = fresh_line((line_slice(line) + 2) % SLICES, random.below(SETS));
    longint unsigned start;

    // park a RecallNotice in the home output
    request_wait(owner, REQ_READ_UNIQUE, dirty_line);
    cores[owner].write(dirty_line);
    home_hold = 1;
    request(reader, REQ_READ_SHARED, dirty_line);
    start = cycle;
    while (!home_out_valid) begin
      if (cycle - start > 100)
        fail({"bench: the RecallNotice did not reach the home output:", pending_text()});
      tick();
    end

    // send the reads and the write, then release the home output
    follow_armed = 1;
    follow_core = c;
    follow_line = line;
    follow_lead = lead;
    config_read(REG_CONTROL);
    config_read(REG_STATUS);
    config_read(REG_CONTROL);
    config_write(number, value);
    start = cycle;
    ticks(BEHIND_HOLD);
    home_hold = 0;
    wait_idle();
    $display("  register %0d written: accepted %0d cycles after the reads were sent, home output released after %0d",
             number, write_accept_cycle - start, BEHIND_HOLD);
  endtask

  task automatic writes_behind_reads();
    longint unsigned corrected_before;
    line_t           line;

    $display("config: write-back disabled behind reads that wait for home_out_ready");
    config_write(REG_CONTROL, 32'd3);
    inject(2, random.below(64), 0, 0);
    request_wait(0, REQ_READ_SHARED, fresh_line(2, 40));
    corrected_before = count_corrected_lookups;
    write_behind_reads(REG_CONTROL, 32'd1, 1, fresh_line(2, 40), 20);
    request_wait(2, REQ_READ_SHARED, fresh_line(2, 40));
    expect_count("bench: lookups that corrected the way with write-back off", count_corrected_lookups - corrected_before,
                 2);
    read_note = ", after two lookups on a corrected way with CONTROL = 1 accepted behind waiting reads";
    config_read(REG_CORRECTED);
    wait_idle();
    config_write(REG_CONTROL, 32'd3);

    $display("config: INJECT behind reads that wait for home_out_ready");
    line = fresh_line(1, 41);
    write_behind_reads(REG_INJECT, {24'b0, 6'(random.below(64)), 2'd1}, 3, line, INJECT_LEAD);
    request_wait(4, REQ_READ_SHARED, line);
    read_note = ", after a read of the entry written first after an INJECT accepted behind waiting reads";
    config_read(REG_CORRECTED);
    wait_idle();

    $display("config: a clear of CORRECTED behind reads that wait for home_out_ready");
    inject(0, random.below(64), 0, 0);
    request_wait(5, REQ_READ_SHARED, fresh_line(0, 42));
    write_behind_reads(REG_CORRECTED, 32'd0, 6, fresh_line(0, 42), 1);
    read_note = ", after a correction in the cycles after a clear of CORRECTED accepted behind waiting reads";
    config_read(REG_CORRECTED);
    wait_idle();
    read_note = "";
  endtask

  // --------------------------------------------------------------------------
  // configuration writes that take effect at the edge of a counter or log event

  // Every recovery here has the same timing: an entry planted in a fresh set of
  // slice 1, a read of that set from core 3 accepted at an even edge, and core 7
  // sees nothing but the SnpSetInvalidate. Corrected lookups run in slice 2 set 90
  // from core 5, against a way left with a single-bit error.
  localparam int unsigned MEET_SLICE = 1;
  localparam int unsigned MEET_FIRST_SET = 100;
  localparam int unsigned MEET_HOLDER = 1;
  localparam int unsigned MEET_TRIGGER = 3;
  localparam int unsigned MEET_WATCHER = 7;
  localparam int unsigned MEET_CORRECTED_SLICE = 2;
  localparam int unsigned MEET_CORRECTED_SET = 90;
  localparam int unsigned MEET_CORRECTED_HOLDER = 4;
  localparam int unsigned MEET_READER = 5;
  localparam int unsigned MEET_FILL_SET = 210;

  // writes take effect from this many cycles before the event to as many after it
  localparam int MEET_SPAN = 2;

  // a home packet of type 3, which the filter takes and ignores
  localparam home_request_t MEET_NOTHING = '{kind: 2'd3, index: 6'd0, value: 32'h0, mask: 32'h0};

  // Offsets in cycles from the acceptance of the request that starts the event:
  // the port message that shows it, and the edges at which the log is written,
  // UNCORRECTABLE counts and CORRECTED counts. A ConfigRead sees the events up to
  // meet_read_lag edges after the edge that accepts it.
  int unsigned     meet_set = MEET_FIRST_SET;
  line_t           meet_corrected_line;
  int              meet_recovery_shown = 0;
  int              meet_corrected_shown = 0;
  int              meet_log_edge = 0;
  int              meet_take_edge = 0;
  int              meet_count_edge = 0;
  int              meet_read_lag = 0;

  // what the ports showed in the last timed run
  longint unsigned meet_trigger;
  longint unsigned meet_packet_accept;
  int              meet_packet_held;
  bit              meet_packet_gone;
  bit              meet_data_seen;
  logic [31:0]     meet_data;
  int              meet_shown;

  task automatic meet_tick(int unsigned c, line_t line, bit packet_sent);
    tick();
    if (req_taken[c] && req_line[c] == line && meet_trigger == 0)
      meet_trigger = cycle;
    if (packet_sent && meet_packet_accept == 0 && home_taken) begin
      meet_packet_accept = cycle;
    end
    else if (meet_packet_accept != 0 && !meet_packet_gone) begin
      if (home_in_ready && cycle == meet_packet_accept + 1)
        fail("home_in_ready is 1 in the cycle after a packet was accepted");
      if (home_in_ready)
        meet_packet_gone = 1;
      else if (cycle > meet_packet_accept + 1)
        meet_packet_held++;
    end
    if (home_out_valid && home_out_ready && home_out_data[1:0] != HOME_RECALL_NOTICE) begin
      meet_data_seen = 1;
      meet_data = home_out_data[63:32];
    end
  endtask

  // Core c sends a request that the home port accepts at an even edge, and the home
  // input gets one packet, accepted offset cycles later. When the edges of the event
  // are known, the model is told them.
  task automatic meet_timed(int unsigned c, logic [1:0] opcode, line_t line, int offset, home_request_t packet,
                            bit recovery);
    longint unsigned planned;
    longint unsigned start;
    bit              read = packet.kind == HOME_CONFIG_READ || packet.kind == HOME_LOG_READ;

    wait_idle(2000, 2);
    while (cycle % 2 != 0)
      tick();
    planned = cycle + 4;
    if (offset < 1)
      fail("bench: a timed packet must follow its request");
    if (recovery && meet_log_edge != 0) begin
      directory.next_take_edge = planned + meet_take_edge;
      directory.next_log_edge = planned + meet_log_edge;
    end
    if (!recovery && meet_count_edge != 0)
      directory.next_corrected_edge = planned + meet_count_edge;

    // send both, the packet when its edge comes
    meet_trigger = 0;
    meet_packet_accept = 0;
    meet_packet_held = 0;
    meet_packet_gone = 0;
    meet_data_seen = 0;
    request(c, opcode, line, planned);
    while (cycle + 1 < planned + offset)
      meet_tick(c, line, 0);
    home_queue.push_back(packet);
    start = cycle;
    do begin
      meet_tick(c, line, 1);
      if (cycle - start > 200)
        fail({"bench: a timed home packet was not taken, or its read not answered:", pending_text()});
    end while (!meet_packet_gone || (read && !meet_data_seen));
    if (meet_trigger != planned || meet_packet_accept != planned + offset)
      fail($sformatf("bench: the request was accepted at edge %0d and the home packet at %0d, planned %0d and %0d",
                     meet_trigger, meet_packet_accept, planned, planned + offset));
    if (packet.kind == HOME_CONFIG_WRITE && meet_packet_held != 0)
      fail($sformatf("a ConfigWrite stayed in the home input for %0d more cycles", meet_packet_held));
    wait_idle(2000, 2);
    meet_shown = int'(snp_valid_since[recovery ? MEET_WATCHER : c] - planned);
  endtask

  // plant an uncorrectable entry in the next set, and start its recovery with a timed read
  task automatic meet_recovery(int offset, home_request_t packet);
    int unsigned set = meet_set;
    int unsigned bit_a;
    int unsigned bit_b;
    meet_set++;
    pick_double(bit_a, bit_b);
    config_write(REG_INJECT, {17'b0, 1'b1, 6'(bit_b), 6'(bit_a), 2'(MEET_SLICE)});
    wait_home_sent();
    request(MEET_HOLDER, REQ_READ_SHARED, fresh_line(MEET_SLICE, set), cycle + INJECT_LEAD + 1);
    wait_idle(2000, 2);
    if (!directory.set_has_uncorrectable(MEET_SLICE, set))
      fail($sformatf("bench: the injection into slice %0d set %0d did not land in the model", MEET_SLICE, set));
    meet_timed(MEET_TRIGGER, REQ_READ_SHARED, fresh_line(MEET_SLICE, set), offset, packet, 1);
    if (meet_recovery_shown != 0 && meet_shown != meet_recovery_shown)
      fail($sformatf("bench: a SnpSetInvalidate came %0d cycles after its trigger, against %0d before, so the offsets do not line up",
                     meet_shown, meet_recovery_shown));
  endtask

  // a timed lookup that corrects the way left with a single-bit error, a read and an eviction in turn
  task automatic meet_corrected(int offset, home_request_t packet);
    line_t line = meet_corrected_line;
    logic [1:0] opcode = cores[MEET_READER].holds(line) ? REQ_CLEAN_EVICT : REQ_READ_SHARED;
    meet_timed(MEET_READER, opcode, line, offset, packet, 0);
    if (meet_corrected_shown != 0 && meet_shown != meet_corrected_shown)
      fail($sformatf("bench: a corrected lookup's Complete came %0d cycles after its request, against %0d before, so the offsets do not line up",
                     meet_shown, meet_corrected_shown));
  endtask

  function automatic home_request_t meet_packet(logic [1:0] kind, logic [5:0] index, logic [31:0] value = '0);
    home_request_t packet = '{kind: kind, index: index, value: value, mask: '0};
    return packet;
  endfunction

  // The offset of the first read that sees the event. Every read must show the
  // register either before the event or after it, those before must all come first,
  // and the window must hold both.
  task automatic meet_read_sweep(logic [5:0] number, bit recovery, int first, int last, output int seen_from);
    string pattern = "";
    seen_from = 0;
    for (int offset = first; offset <= last; offset++) begin
      logic [31:0] value_before = directory.config_value(number, 0);
      logic [31:0] value_after;
      bit seen;
      if (recovery)
        meet_recovery(offset, meet_packet(HOME_CONFIG_READ, number));
      else
        meet_corrected(offset, meet_packet(HOME_CONFIG_READ, number));
      value_after = directory.config_value(number, 0);
      if (value_before == value_after)
        fail($sformatf("bench: register %0d did not move in the model at offset %0d", number, offset));
      if (meet_data != value_before && meet_data != value_after)
        fail($sformatf("register %0d, read %0d cycles after the request, reads %h, neither %h before the event nor %h after it",
                       number, offset, meet_data, value_before, value_after));
      if (meet_packet_held != 0)
        fail($sformatf("bench: the read of register %0d at offset %0d was held %0d cycles", number, offset,
                       meet_packet_held));
      seen = meet_data == value_after;
      pattern = {pattern, seen ? " new" : " old"};
      if (seen && seen_from == 0)
        seen_from = offset;
      if (!seen && seen_from != 0)
        fail($sformatf("register %0d read at offset %0d shows the value before the event, though a read at %0d showed it",
                       number, offset, seen_from));
    end
    $display("  register %0d read at offsets %0d to %0d:%s", number, first, last, pattern);
    if (seen_from == 0 || seen_from == first)
      fail($sformatf("bench: the reads of register %0d at offsets %0d to %0d do not bracket the event", number, first,
                     last));
  endtask

  // the one offset in the window at which a LogRead waits for the log write
  task automatic meet_find_log_write();
    int held_at = 0;
    string pattern = "";
    for (int offset = 1; offset < meet_recovery_shown; offset++) begin
      meet_recovery(offset, meet_packet(HOME_LOG_READ, 6'd63));
      pattern = {pattern, $sformatf(" %0d", meet_packet_held)};
      if (meet_packet_held > 1)
        fail($sformatf("a LogRead accepted %0d cycles after the trigger stayed %0d cycles more in the home input",
                       offset, meet_packet_held));
      if (meet_packet_held == 1) begin
        if (held_at != 0)
          fail($sformatf("LogReads accepted %0d and %0d cycles after the trigger both waited for a log write", held_at,
                         offset));
        held_at = offset;
      end
    end
    $display("  extra cycles of a LogRead in the home input at offsets 1 to %0d:%s", meet_recovery_shown - 1, pattern);
    if (held_at == 0)
      fail("no LogRead waited for the recovery's log write, so the cycle of the write is not seen at the home port");
    meet_log_edge = held_at + 1;
  endtask

  function automatic string meet_place(int shift);
    if (shift == 0)
      return "at the edge of the event";
    return $sformatf("%0d cycle%s %s the event", shift < 0 ? -shift : shift, (shift == 1 || shift == -1) ? "" : "s",
                     shift < 0 ? "before" : "after");
  endfunction

  // a clear of the register that takes effect from MEET_SPAN cycles before its event to as many after
  task automatic meet_clear_sweep(logic [5:0] number, string name, bit recovery, int event_edge);
    string outcome = "";
    for (int shift = -MEET_SPAN; shift <= MEET_SPAN; shift++) begin
      int unsigned index = directory.log_count;
      if (recovery)
        meet_recovery(event_edge - 1 + shift, meet_packet(HOME_CONFIG_WRITE, number));
      else
        meet_corrected(event_edge - 1 + shift, meet_packet(HOME_CONFIG_WRITE, number));
      read_note = $sformatf(", after a clear of %s that took effect %s", name, meet_place(shift));
      config_read(number);
      if (number == REG_LOG_STATUS) begin
        log_read(6'd0);
        log_read(6'(index));
      end
      wait_idle();
      outcome = {outcome, $sformatf(" %0h", directory.config_value(number, 0))};
    end
    read_note = "";
    $display("  %s after a clear at %0d to %0d cycles from the event:%s", name, -MEET_SPAN, MEET_SPAN, outcome);
  endtask

  // a write of CONTROL from one log enable to the other around a recovery's log write
  task automatic meet_control_sweep(bit enable, int span);
    logic [31:0] value_before = enable ? 32'd2 : 32'd3;
    logic [31:0] value_after = enable ? 32'd3 : 32'd2;
    string outcome = "";
    for (int shift = -span; shift <= span; shift++) begin
      int unsigned index;
      config_write(REG_CONTROL, value_before);
      wait_idle();
      index = directory.log_count;
      meet_recovery(meet_log_edge - 1 + shift, meet_packet(HOME_CONFIG_WRITE, REG_CONTROL, value_after));
      read_note = $sformatf(", after a write of CONTROL from %0d to %0d that took effect %s", value_before, value_after,
                            meet_place(shift));
      config_read(REG_LOG_STATUS);
      config_read(REG_CONTROL);
      log_read(6'(index));
      wait_idle();
      outcome = {outcome, (directory.log_count > index) ? " logged" : " not"};
    end
    read_note = "";
    config_write(REG_CONTROL, 32'd3);
    wait_idle();
    $display("  log enable written from %0d to %0d at %0d to %0d cycles from the log write:%s", value_before[0],
             value_after[0], -span, span, outcome);
  endtask

  // fill the log and set its overflow flag, four recoveries at a time
  task automatic meet_fill_log();
    int unsigned round = 0;
    while (directory.log_count < LOG_ENTRIES || !directory.log_overflow) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        int unsigned bit_a;
        int unsigned bit_b;
        pick_double(bit_a, bit_b);
        config_write(REG_INJECT, {17'b0, 1'b1, 6'(bit_b), 6'(bit_a), 2'(slice)});
      end
      wait_home_sent();
      for (int slice = 0; slice < SLICES; slice++)
        request(slice, REQ_READ_SHARED, fresh_line(slice, MEET_FILL_SET + round), cycle + INJECT_LEAD + 1);
      wait_idle(2000, 2);
      for (int slice = 0; slice < SLICES; slice++)
        request(4 + slice, REQ_READ_SHARED, fresh_line(slice, MEET_FILL_SET + round));
      wait_idle(2000, 2);
      round++;
      if (MEET_FILL_SET + round >= SETS)
        fail("bench: no sets left to fill the log");
    end
  endtask

  // The ports show no counter edge, so the sweeps are lined up in steps. A LogRead
  // waits a cycle in the home input when the recovery writes the log in the cycle in
  // which it would be taken, and a ConfigWrite accepted at the same offset takes effect
  // in that cycle. Reads of LOG_STATUS around it give how late a ConfigRead samples,
  // and reads of UNCORRECTABLE and CORRECTED then place their counts. This assumes
  // that every register is read at the same point after acceptance.
  task automatic clears_meeting_events();
    int first_read;
    $display("config: writes that take effect at the edge of a counter or log event");

    // start with an empty log, so that every recovery writes it
    config_write(REG_CONTROL, 32'd3);
    config_write(REG_LOG_STATUS, 32'd0);
    wait_idle();

    // time a recovery, then find its log write and counts from the ports
    meet_recovery(1, MEET_NOTHING);
    meet_recovery_shown = meet_shown;
    $display("  SnpSetInvalidate %0d cycles after the trigger is accepted", meet_recovery_shown);
    meet_find_log_write();
    meet_read_sweep(REG_LOG_STATUS, 1, meet_log_edge - 4, meet_log_edge + 1, first_read);
    meet_read_lag = meet_log_edge - first_read;
    meet_read_sweep(REG_UNCORRECTABLE, 1, meet_log_edge - 4, meet_log_edge + 1, first_read);
    meet_take_edge = first_read + meet_read_lag;
    $display("  log written at edge %0d and UNCORRECTABLE counted at edge %0d after the trigger's acceptance",
             meet_log_edge, meet_take_edge);
    $display("  a ConfigRead sees every event up to %0d cycles after the edge that accepts it", meet_read_lag);

    // sweep the clears and the log enable across the recovery
    $display("config: clears of LOG_STATUS and UNCORRECTABLE and writes of CONTROL[0] around a recovery");
    meet_clear_sweep(REG_LOG_STATUS, "LOG_STATUS", 1, meet_log_edge);
    meet_clear_sweep(REG_UNCORRECTABLE, "UNCORRECTABLE", 1, meet_take_edge);
    config_write(REG_LOG_STATUS, 32'd0);
    wait_idle();
    meet_control_sweep(0, MEET_SPAN);
    meet_control_sweep(1, 1);

    // clear a full, overflowed log at the edge of a log write; the entry goes to index 0
    meet_fill_log();
    $display("  log full with overflow after %0d recoveries", count_recoveries);
    meet_recovery(meet_log_edge - 1, meet_packet(HOME_CONFIG_WRITE, REG_LOG_STATUS));
    read_note = ", after a clear of a full, overflowed LOG_STATUS that took effect at the edge of a log write";
    config_read(REG_LOG_STATUS);
    log_read(6'd0);
    log_read(6'd1);
    wait_idle();
    read_note = "";

    // leave a single-bit error that every lookup on the set corrects, with write-back off
    $display("config: clears of CORRECTED around a corrected lookup");
    config_write(REG_CONTROL, 32'd1);
    wait_idle();
    inject(MEET_CORRECTED_SLICE, random.below(64), 0, 0);
    request_wait(MEET_CORRECTED_HOLDER, REQ_READ_SHARED, fresh_line(MEET_CORRECTED_SLICE, MEET_CORRECTED_SET));
    meet_corrected_line = fresh_line(MEET_CORRECTED_SLICE, MEET_CORRECTED_SET);

    // time a corrected lookup, place its count and sweep the clear across it
    meet_corrected(1, MEET_NOTHING);
    meet_corrected_shown = meet_shown;
    $display("  Complete of a corrected lookup %0d cycles after its request is accepted", meet_corrected_shown);
    meet_read_sweep(REG_CORRECTED, 0, 2, meet_corrected_shown + 1, first_read);
    meet_count_edge = first_read + meet_read_lag;
    $display("  CORRECTED counted at edge %0d after the request's acceptance", meet_count_edge);
    meet_clear_sweep(REG_CORRECTED, "CORRECTED", 0, meet_count_edge);
    config_write(REG_CONTROL, 32'd3);
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // bounded wait of the sources that share one core's snoop channel

  // Sources as the bench tells them apart: snoops of slices 0 to 3, Completes at
  // once of slices 0 to 3, owed Completes of tracker banks 0 and 1, and recovery.
  // A group is what the bench can tell is waiting: a slice, a bank or recovery.
  localparam int unsigned WAIT_SOURCES = 11;
  localparam int unsigned WAIT_GROUPS = 7;
  localparam int unsigned WAIT_RECOVERY = 6;

  // A waiting group sees at most one message of each of the ten other sources,
  // and two more that were already in the port's buffer when it started waiting.
  localparam int unsigned WAIT_LIMIT = 12;

  // a message whose cause is this old has surely reached the fan-out
  localparam longint unsigned WAIT_SETTLE = 30;

  // A bank offers its next Complete a few cycles after the last one left another core:
  // departure and flight registers, pick, payload read, queue write and offer register.
  localparam longint unsigned WAIT_BANK_SETTLE = 8;

  typedef struct {
    line_t       line;
    int unsigned requester;
  } wait_line_t;

  bit              wait_watch = 1'b0;
  int unsigned     wait_core = 0;
  longint unsigned wait_transfers = 0;
  int              wait_last_source = -1;
  longint unsigned wait_mark [WAIT_GROUPS];
  longint unsigned wait_since [WAIT_GROUPS];
  int unsigned     wait_worst [WAIT_GROUPS];
  int unsigned     wait_served [WAIT_SOURCES];
  wait_line_t      wait_done [$];
  wait_line_t      wait_snooped [$];
  wait_line_t      wait_owed [$];
  int unsigned     wait_recovery_key = 0;
  bit              wait_ahead [2];

  function automatic bit accepted_long_ago(int unsigned c, line_t line);
    return cores[c].has_outstanding(line) && cores[c].outstanding[line][0].accept_cycle != 0
           && cycle - cores[c].outstanding[line][0].accept_cycle >= WAIT_SETTLE;
  endfunction

  // A tracker bank offers the owed Complete at the head of its queue, to any core, and
  // picks ready entries into the queue in an order of its own. While the bank has a ready
  // Complete for another core, or has just sent one, a Complete for the watched core may
  // still be inside the bank.
  function automatic bit wait_bank_elsewhere(int unsigned bank);
    int unsigned c = wait_core;
    for (int other = 0; other < CORES; other++)
      if (other != c && cycle - owed_taken_cycle[bank][other] < WAIT_BANK_SETTLE)
        return 1;
    for (int slice = 2 * bank; slice < 2 * bank + 2; slice++) begin
      for (int set = 0; set < SETS; set++) begin
        int unsigned key = set_key(slice, set);
        if (!tracks[key].open || tracks[key].recovery || tracks[key].complete_taken || tracks[key].snooped == '0
            || tracks[key].acked != tracks[key].snooped)
          continue;
        if (tracks[key].identified ? (!tracks[key].outcome.complete_at_once && tracks[key].requester != c)
                                   : !cores[c].has_outstanding(tracks[key].snoop_line))
          return 1;
      end
    end
    return 0;
  endfunction

  // a message of this group for the watched core is surely waiting at the fan-out
  function automatic bit wait_pending(int unsigned group);
    int unsigned c = wait_core;
    if (group == WAIT_RECOVERY)
      return tracks[wait_recovery_key].open && tracks[wait_recovery_key].recovery
             && !tracks[wait_recovery_key].snooped[c] && tracks[wait_recovery_key].snooped != '0
             && cycle - tracks[wait_recovery_key].opened >= 4;
    if (group < SLICES) begin
      foreach (wait_done[i])
        if (line_slice(wait_done[i].line) == group && accepted_long_ago(c, wait_done[i].line))
          return 1;
      foreach (wait_snooped[i])
        if (line_slice(wait_snooped[i].line) == group && cores[c].holds(wait_snooped[i].line)
            && accepted_long_ago(wait_snooped[i].requester, wait_snooped[i].line))
          return 1;
      return 0;
    end
    return wait_ahead[group - SLICES];
  endfunction

  // With nothing of the bank for another core, a ready Complete for the watched core is
  // queued, or already sent. One queued then stays ahead of any for another core that
  // becomes ready later, until the watched core takes a Complete of the bank.
  function automatic void wait_bank_refresh();
    int unsigned c = wait_core;
    for (int bank = 0; bank < 2; bank++) begin
      if (wait_bank_elsewhere(bank))
        continue;
      wait_ahead[bank] = 0;
      foreach (wait_owed[i]) begin
        int unsigned key = line_key(wait_owed[i].line);
        if (line_slice(wait_owed[i].line) / 2 == bank && cores[c].has_outstanding(wait_owed[i].line)
            && tracks[key].open && tracks[key].snooped != '0 && tracks[key].acked == tracks[key].snooped
            && cycle - tracks[key].acked_cycle >= WAIT_SETTLE)
          wait_ahead[bank] = 1;
      end
    end
  endfunction

  // restart the count of every group that has nothing surely waiting
  function automatic void wait_refresh();
    wait_bank_refresh();
    for (int group = 0; group < WAIT_GROUPS; group++) begin
      if (!wait_pending(group)) begin
        wait_mark[group] = wait_transfers;
        wait_since[group] = 0;
      end
      else if (wait_since[group] == 0) begin
        wait_since[group] = cycle;
      end
    end
  endfunction

  // A message left the watched core's channel. No waiting group may have seen
  // too many go by, and no source may send twice in a row while another waits.
  function automatic void wait_transfer(logic [63:0] data);
    int unsigned source;
    int unsigned group;
    line_t line = data[47:6];
    if (data[1:0] == SNP_SET_INVALIDATE) begin
      source = WAIT_SOURCES - 1;
      group = WAIT_RECOVERY;
    end
    else if (data[1:0] == SNP_COMPLETE && !tracks[line_key(line)].outcome.complete_at_once) begin
      source = 2 * SLICES + line_slice(line) / 2;
      group = SLICES + line_slice(line) / 2;
      wait_ahead[line_slice(line) / 2] = 0;
    end
    else begin
      source = (data[1:0] == SNP_COMPLETE) ? SLICES + line_slice(line) : line_slice(line);
      group = line_slice(line);
    end
    wait_transfers++;
    wait_served[source]++;
    for (int other = 0; other < WAIT_GROUPS; other++) begin
      int unsigned waited = int'(wait_transfers - 1 - wait_mark[other]);
      if (other == group) begin
        wait_mark[other] = wait_transfers;
        continue;
      end
      if (waited > wait_worst[other])
        wait_worst[other] = waited;
      if (waited > WAIT_LIMIT)
        fail($sformatf("at core %0d, a message of source group %0d waited while %0d others were sent", wait_core, other,
                       waited));
      if (source == wait_last_source && wait_since[other] != 0 && cycle - wait_since[other] >= 4)
        fail($sformatf("at core %0d, source %0d sent twice in a row while source group %0d waited", wait_core, source,
                       other));
    end
    wait_last_source = source;
  endfunction

  // Every source of core c's snoop channel gets a queue of messages while c holds
  // its snoop ready low: each slice a run of Completes of c's misses and a run of
  // snoops of c's lines, in opposite orders on neighbouring slices, owed Completes
  // of both tracker banks and a set invalidation. The queues then drain together.
  task automatic contend_for_core(int unsigned c, int unsigned first_set);
    localparam int unsigned RUN = 6;
    int unsigned holder = (c + 4) % CORES;
    int unsigned error_slice = c % SLICES;
    int unsigned error_set = first_set;
    int unsigned set = first_set + 1;
    line_t       mine [SLICES][$];
    line_t       theirs [$];

    $display("backpressure: every source contends for core %0d's snoop channel", c);
    wait_done.delete();
    wait_snooped.delete();
    wait_owed.delete();

    // lines held by c, whose snoops other cores cause, and lines held by another core
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int i = 0; i < RUN; i++) begin
        mine[slice].push_back(fresh_line(slice, set + i));
        request(c, REQ_READ_SHARED, mine[slice][i]);
      end
      for (int i = 0; i < 3; i++) begin
        theirs.push_back(fresh_line(slice, set + RUN + i));
        request(holder, REQ_READ_SHARED, theirs[theirs.size() - 1]);
      end
    end
    wait_idle();
    set += RUN + 3;

    // owed Completes first, so that the slices' buffers later hold only c's messages
    snp_hold[c] = 1;
    foreach (theirs[i]) begin
      wait_owed.push_back('{line: theirs[i], requester: c});
      request(c, REQ_READ_UNIQUE, theirs[i]);
    end
    ticks(16);
    wait_recovery_key = set_key(error_slice, error_set);
    request((c + 1) % CORES, REQ_READ_SHARED, fresh_line(error_slice, error_set));

    for (int run = 0; run < 2; run++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if ((slice + c + run) % 2 == 0) begin
          for (int i = 0; i < RUN; i++) begin
            line_t line = fresh_line(slice, set + i);
            wait_done.push_back('{line: line, requester: c});
            request(c, REQ_READ_SHARED, line);
          end
        end
        else begin
          foreach (mine[slice][i]) begin
            int unsigned requester = (c + 1 + i % 3) % CORES;
            wait_snooped.push_back('{line: mine[slice][i], requester: requester});
            request(requester, REQ_READ_UNIQUE, mine[slice][i]);
          end
        end
      end
    end
    ticks(50);

    // release c and watch the order of its messages
    for (int group = 0; group < WAIT_GROUPS; group++) begin
      wait_mark[group] = 0;
      wait_since[group] = 0;
      wait_worst[group] = 0;
    end
    for (int source = 0; source < WAIT_SOURCES; source++)
      wait_served[source] = 0;
    wait_ahead = '{default: 0};
    wait_transfers = 0;
    wait_last_source = -1;
    wait_core = c;
    wait_refresh();
    wait_watch = 1;
    snp_hold[c] = 0;
    while (!idle_now) begin
      wait_refresh();
      tick();
    end
    wait_watch = 0;
    wait_idle();
    $display("  core %0d: %0d messages, most others seen by a waiting group %0d %0d %0d %0d %0d %0d %0d", c,
             wait_transfers, wait_worst[0], wait_worst[1], wait_worst[2], wait_worst[3], wait_worst[4], wait_worst[5],
             wait_worst[6]);
    for (int source = 0; source < WAIT_SOURCES; source++)
      expect_at_least($sformatf("messages of source %0d at core %0d", source, c), wait_served[source], 1);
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
    run_traffic(1500);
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

    $display("backpressure: snoops left unanswered until every slice runs out of tracker credits");
    begin
      line_t lines [$];
      int unsigned waiting_most = 0;
      for (int c = 0; c < CORES; c++)
        cores[c].dirty_percent = 0;
      for (int i = 0; i < TRACKER_CREDITS + 8; i++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          lines.push_back(fresh_line(slice, 100 + i));
          request(2, REQ_READ_SHARED, lines[lines.size() - 1]);
        end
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
      expect_count("snoops waiting at core 2 when every slice ran out of tracker credits", waiting_most,
                   SLICES * TRACKER_CREDITS);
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

    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 0;
    set_policy(100, 100, 2, 0);

    // an uncorrectable entry for each core's recovery, planted in every slice at once
    for (int round = 0; round < CORES / SLICES; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        int unsigned bit_a;
        int unsigned bit_b;
        pick_double(bit_a, bit_b);
        config_write(REG_INJECT, {17'b0, 1'b1, 6'(bit_b), 6'(bit_a), 2'(slice)});
      end
      wait_home_sent();
      for (int slice = 0; slice < SLICES; slice++) begin
        int unsigned c = round * SLICES + slice;
        request((c + 4) % CORES, REQ_READ_SHARED, fresh_line(slice, 28 * c), cycle + INJECT_LEAD + 1);
      end
      wait_idle();
    end
    for (int c = 0; c < CORES; c++)
      contend_for_core(c, 28 * c);
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 50;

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
    gen_config_percent = 4;
    for (int round = 0; round < 3; round++) begin
      int unsigned first_before;
      set_traffic(1, 80);
      ticks(random.between(300, 900));
      hold_outputs_before((round == 1) ? 2 : 1);
      apply_reset(random.between(4, 10), 1);
      release_outputs();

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
    reset_during_recovery();
  endtask

  // Hold snoop ready low at some cores and home_out_ready low in mid-traffic, so
  // that snoops and home messages wait when the reset or BIST run starts.
  task automatic hold_outputs_before(int unsigned cores_held);
    for (int i = 0; i < cores_held; i++)
      snp_hold[random.below(CORES)] = 1;
    home_hold = 1;
    ticks(40);
  endtask

  function automatic void release_outputs();
    for (int c = 0; c < CORES; c++)
      snp_hold[c] = 0;
    home_hold = 0;
  endfunction

  // A reset in each of the eight cycles after a recovery's last SetLine, while the
  // order to clear the set is on its way, in every slice in turn. Two cores then
  // read the recovered set in the first ready cycles, and the first leaves its
  // Complete waiting at its port, so the set stays busy and the second request
  // must wait.
  localparam int unsigned RESET_RECOVERY_SET = 77;
  localparam int unsigned RESET_RECOVERY_CYCLES = 8;

  task automatic reset_during_recovery();
    wait_idle();
    for (int c = 0; c < CORES; c++)
      cores[c].dirty_percent = 0;
    set_policy(100, 100, 2, 0);
    empty_caches();
    for (int offset = 0; offset < RESET_RECOVERY_CYCLES; offset++)
      reset_after_recovery(offset % SLICES, offset);
  endtask

  task automatic reset_after_recovery(int unsigned slice, int unsigned offset);
    int unsigned     set = RESET_RECOVERY_SET;
    int unsigned     bit_a;
    int unsigned     bit_b;
    int unsigned     first = (slice + 2) % CORES;
    int unsigned     second = (slice + 5) % CORES;
    line_t           first_line = fresh_line(slice, set);
    line_t           second_line = fresh_line(slice, set);
    longint unsigned recoveries_before = count_recoveries;
    longint unsigned start;

    // plant an uncorrectable entry and start its recovery
    pick_double(bit_a, bit_b);
    config_write(REG_INJECT, {17'b0, 1'b1, 6'(bit_b), 6'(bit_a), 2'(slice)});
    wait_home_sent();
    request(slice, REQ_READ_SHARED, fresh_line(slice, set), cycle + INJECT_LEAD + 1);
    wait_idle(2000, 2);
    request((slice + 1) % CORES, REQ_READ_SHARED, fresh_line(slice, set));
    start = cycle;
    while (count_recoveries == recoveries_before || open_recoveries() != 0) begin
      if (cycle - start > 200)
        fail({"bench: the planted recovery did not run:", pending_text()});
      tick();
    end

    ticks(offset);
    $display("reset: slice %0d, %0d cycles after the last SetLine of its recovery", slice, offset);
    apply_reset(4);
    request(first, REQ_READ_SHARED, first_line);
    snp_hold[first] = 1;
    wait_ready();
    request(second, REQ_READ_SHARED, second_line);
    ticks(40);
    if (!cores[first].has_outstanding(first_line) || cores[first].outstanding[first_line][0].accept_cycle == 0)
      fail("bench: the first request after the reset was not taken, or its Complete was not held");
    if (!cores[second].has_outstanding(second_line))
      fail($sformatf("after a reset during a recovery, a request on slice %0d set %0d completed while the Complete of an earlier request there waited at its requester",
                     slice, set));
    snp_hold[first] = 0;
    wait_idle(2000, 2);
  endtask

  // --------------------------------------------------------------------------
  // memory BIST

  task automatic run_mbist(bit expect_fail, bit offer = 0);
    $display("  cycle %0d: test_mbist_en rises", cycle);
    start_mbist(offer);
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

    // requests to every slice and a read wait through the end of BIST and the sweep
    for (int c = 0; c < CORES; c++)
      request(c, (c % 2) ? REQ_READ_UNIQUE : REQ_READ_SHARED, fresh_line(c % SLICES, 5 + c));
    config_read(REG_CONTROL);
    ticks(10);
    $display("  cycle %0d: test_mbist_en falls", cycle);
    mbist_enable = 0;
    first_cycle_home = 0;
    begin
      int unsigned first_before = first_cycle_accepts;
      wait_ready();
      expect_count("requests taken in the first ready cycle", first_cycle_accepts - first_before, CORES);
    end
    if (!first_cycle_home)
      fail("the CONTROL read was not taken in the first ready cycle");
    wait_idle();

    // a recovery in every slice straight after, so that each slice clears a set
    begin
      longint unsigned recoveries_before = count_recoveries;
      for (int slice = 0; slice < SLICES; slice++) begin
        int unsigned bit_a;
        int unsigned bit_b;
        pick_double(bit_a, bit_b);
        config_write(REG_INJECT, {17'b0, 1'b1, 6'(bit_b), 6'(bit_a), 2'(slice)});
      end
      wait_home_sent();
      for (int slice = 0; slice < SLICES; slice++)
        request(slice, REQ_READ_SHARED, fresh_line(slice, 5 + slice), cycle + INJECT_LEAD + 1);
      wait_idle();
      for (int slice = 0; slice < SLICES; slice++)
        request(4 + slice, REQ_READ_SHARED, fresh_line(slice, 5 + slice));
      wait_idle();
      expect_count("recoveries straight after BIST", count_recoveries - recoveries_before, SLICES);
    end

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

    $display("mbist: run started in mid-traffic with a snoop and a home message waiting");
    gen_config_percent = 4;
    set_policy(70, 70, 5, 0);
    set_traffic(1, 80);
    ticks(300);
    hold_outputs_before(2);
    run_mbist(0, 1);
    release_outputs();
    traffic_on = 0;
    gen_config_percent = 0;
    mbist_enable = 0;
    wait_ready();
    set_policy(90, 90, 3, 0);
    run_traffic(300);
    wait_idle();

    $display("mbist: reset clears test_mbist_done");
    apply_reset(6);
    wait_ready();
    run_traffic(300);
  endtask

  // one stuck-at cell in one chosen instance, at a random word and bit
  task automatic mbist_fault(string macro, int slice, int way, int bank, bit value);
    int unsigned depth = (macro == "fakeram_256x64") ? 256 : 64;
    int unsigned width = (macro == "fakeram7_64x28") ? 28 : 64;
    longint unsigned reads_before = sf_fault_pkg::stuck_reads;
    sf_fault_pkg::stuck_enable = 1'b1;
    sf_fault_pkg::stuck_macro = macro;
    sf_fault_pkg::stuck_slice = slice;
    sf_fault_pkg::stuck_way = way;
    sf_fault_pkg::stuck_bank = bank;
    sf_fault_pkg::stuck_address = random.below(depth);
    sf_fault_pkg::stuck_bit = random.below(width);
    sf_fault_pkg::stuck_value = value;
    $display("mbist_fail: %s (slice %0d, way %0d, bank %0d), word %0d bit %0d stuck at %0d", macro, slice, way, bank,
             sf_fault_pkg::stuck_address, sf_fault_pkg::stuck_bit, value);
    run_mbist(1);
    if (sf_fault_pkg::stuck_reads == reads_before)
      fail("bench: the BIST never read the faulty word, so the fault matched no instance");
    sf_fault_pkg::stuck_enable = 1'b0;
    mbist_enable = 0;
    wait_ready();
  endtask

  // Each slice has its own controller and the top ORs their fail signals, so a
  // faulty way is placed in one slice per run. A controller that compares only
  // one background misses a cell stuck at that background, so the even slices
  // get a bit stuck at 0 (missed by background 0 alone) and the odd ones a bit
  // stuck at 1.
  task automatic test_mbist_failure();
    set_policy(100, 100, 2, 0);
    for (int slice = 0; slice < SLICES; slice++)
      mbist_fault("fakeram_256x64", slice, slice % WAYS, -1, 1'(slice % 2));
    mbist_fault("fakeregfile_64x64", -1, -1, random.below(2), random.chance(50));
    mbist_fault("fakeram7_64x28", -1, -1, -1, random.chance(50));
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
