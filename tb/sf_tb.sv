// Catfish-SF top-level testbench

module sf_tb;
  import sf_pkg::*;
  import sf_ref_pkg::*;
  import sf_core_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // A transfer may still take place at the first edge that samples rst_n low or
  // test_mbist_en high, and is lost in the reset. From the next edge on every ready
  // and valid output is 0.
  localparam int unsigned RESET_GRACE = 1;

  // The BIST result is a register behind the top's register of rst_n and
  // test_mbist_en, so it falls one edge after the ports do.
  localparam int unsigned RESULT_GRACE = 2;
  localparam int unsigned SWEEP_CYCLES = 256;
  localparam int unsigned LATENCY_LIMIT = 11;
  localparam int unsigned MBIST_MIN_CYCLES = 2560;
  localparam int unsigned MBIST_MAX_CYCLES = 3900;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid [CORES];
  logic        req_ready [CORES];
  logic [63:0] req_data  [CORES];
  logic        snp_valid [CORES];
  logic        snp_ready [CORES];
  logic [63:0] snp_data  [CORES];
  logic        rsp_valid [CORES];
  logic        rsp_ready [CORES];
  logic [63:0] rsp_data  [CORES];
  logic        home_out_valid;
  logic        home_out_ready = 1'b0;
  logic [63:0] home_out_data;
  logic        home_in_valid = 1'b0;
  logic        home_in_ready;
  logic [63:0] home_in_data = '0;
  logic        test_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        test_scan_en = 1'b0;
  logic [19:0] test_scan_in = '0;
  logic [19:0] test_scan_out;
  logic        test_mbist_en = 1'b0;
  logic        test_mbist_done;
  logic        test_mbist_fail;

  snoop_filter dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .core0_req_valid (req_valid[0]), .core0_req_ready (req_ready[0]), .core0_req_data (req_data[0]),
    .core0_snp_valid (snp_valid[0]), .core0_snp_ready (snp_ready[0]), .core0_snp_data (snp_data[0]),
    .core0_rsp_valid (rsp_valid[0]), .core0_rsp_ready (rsp_ready[0]), .core0_rsp_data (rsp_data[0]),
    .core1_req_valid (req_valid[1]), .core1_req_ready (req_ready[1]), .core1_req_data (req_data[1]),
    .core1_snp_valid (snp_valid[1]), .core1_snp_ready (snp_ready[1]), .core1_snp_data (snp_data[1]),
    .core1_rsp_valid (rsp_valid[1]), .core1_rsp_ready (rsp_ready[1]), .core1_rsp_data (rsp_data[1]),
    .core2_req_valid (req_valid[2]), .core2_req_ready (req_ready[2]), .core2_req_data (req_data[2]),
    .core2_snp_valid (snp_valid[2]), .core2_snp_ready (snp_ready[2]), .core2_snp_data (snp_data[2]),
    .core2_rsp_valid (rsp_valid[2]), .core2_rsp_ready (rsp_ready[2]), .core2_rsp_data (rsp_data[2]),
    .core3_req_valid (req_valid[3]), .core3_req_ready (req_ready[3]), .core3_req_data (req_data[3]),
    .core3_snp_valid (snp_valid[3]), .core3_snp_ready (snp_ready[3]), .core3_snp_data (snp_data[3]),
    .core3_rsp_valid (rsp_valid[3]), .core3_rsp_ready (rsp_ready[3]), .core3_rsp_data (rsp_data[3]),
    .core4_req_valid (req_valid[4]), .core4_req_ready (req_ready[4]), .core4_req_data (req_data[4]),
    .core4_snp_valid (snp_valid[4]), .core4_snp_ready (snp_ready[4]), .core4_snp_data (snp_data[4]),
    .core4_rsp_valid (rsp_valid[4]), .core4_rsp_ready (rsp_ready[4]), .core4_rsp_data (rsp_data[4]),
    .core5_req_valid (req_valid[5]), .core5_req_ready (req_ready[5]), .core5_req_data (req_data[5]),
    .core5_snp_valid (snp_valid[5]), .core5_snp_ready (snp_ready[5]), .core5_snp_data (snp_data[5]),
    .core5_rsp_valid (rsp_valid[5]), .core5_rsp_ready (rsp_ready[5]), .core5_rsp_data (rsp_data[5]),
    .core6_req_valid (req_valid[6]), .core6_req_ready (req_ready[6]), .core6_req_data (req_data[6]),
    .core6_snp_valid (snp_valid[6]), .core6_snp_ready (snp_ready[6]), .core6_snp_data (snp_data[6]),
    .core6_rsp_valid (rsp_valid[6]), .core6_rsp_ready (rsp_ready[6]), .core6_rsp_data (rsp_data[6]),
    .core7_req_valid (req_valid[7]), .core7_req_ready (req_ready[7]), .core7_req_data (req_data[7]),
    .core7_snp_valid (snp_valid[7]), .core7_snp_ready (snp_ready[7]), .core7_snp_data (snp_data[7]),
    .core7_rsp_valid (rsp_valid[7]), .core7_rsp_ready (rsp_ready[7]), .core7_rsp_data (rsp_data[7]),
    .home_out_valid  (home_out_valid),
    .home_out_ready  (home_out_ready),
    .home_out_data   (home_out_data),
    .home_in_valid   (home_in_valid),
    .home_in_ready   (home_in_ready),
    .home_in_data    (home_in_data),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .test_scan_en    (test_scan_en),
    .test_scan_in    (test_scan_in),
    .test_scan_out   (test_scan_out),
    .test_mbist_en   (test_mbist_en),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );

  // run settings
  string           test_name = "workload";
  longint unsigned seed = 1;
  real             period_ns = 0.909;
  longint unsigned cycle = 0;
  longint unsigned cycle_limit = 25000;
  bit              verbose = 1'b0;
  sf_random        random;
  sf_directory     directory;
  sf_core_model    cores [CORES];

  // reset and mode state
  bit              reset_asserted = 1'b1;
  bit              mbist_enable = 1'b0;
  bit              fabric_ready = 1'b0;
  int unsigned     quiet_edges = 0;
  longint unsigned release_cycle = 0;
  longint unsigned reset_end_cycle = 0;
  longint unsigned ready_rise_cycle = 0;
  int unsigned     mbist_state = 0;
  longint unsigned mbist_start_cycle = 0;
  int unsigned     mbist_edges = 0;
  bit              mbist_fail_seen = 1'b0;
  longint unsigned mbist_cycles = 0;

  // transfers offered through the first edges of a reset or BIST run, then withdrawn
  int unsigned     offer_edges = 0;
  bit              withdraw = 1'b0;

  // directed requests and traffic generator
  typedef struct {
    logic [1:0]      opcode;
    line_t           line;
    longint unsigned not_before;
  } directed_t;

  directed_t       directed [CORES][$];
  bit              req_taken [CORES];
  line_t           req_line [CORES];
  bit              traffic_on = 1'b0;
  bit              gen_enable [CORES];
  int unsigned     gen_issue_percent = 100;
  int unsigned     gen_evict_percent = 25;
  int unsigned     gen_unique_percent = 40;
  int unsigned     gen_fresh_percent = 40;
  int unsigned     gen_own_percent = 10;
  int unsigned     gen_config_percent = 0;
  logic [3:0]      gen_slice_mask = 4'hF;
  int unsigned     gen_next_slice [CORES];
  line_t           pool [$];
  bit              reserved [SLICES*SETS];
  bit              sweep_on = 1'b0;
  bit              stream_on = 1'b0;
  longint unsigned inject_accept_cycle [SLICES];

  // readiness policy of the bench's receivers
  int unsigned     snp_ready_percent = 100;
  bit              snp_hold [CORES];
  int unsigned     home_ready_percent = 100;
  bit              home_hold = 1'b0;

  // responses being presented
  bit              rsp_taken [CORES];
  int unsigned     recovery_keys [CORES][$];

  // home input requests and expected read data
  typedef struct {
    logic [1:0]  kind;
    logic [5:0]  index;
    logic [31:0] value;
    logic [31:0] mask;
  } home_request_t;

  home_request_t   home_queue [$];
  home_request_t   home_expect [$];
  home_request_t   home_current;
  bit              home_taken = 1'b0;
  bit              status_recovery_expect = 1'b0;
  string           read_note = "";

  // a request sent a set number of cycles after the next ConfigWrite is accepted
  bit              follow_armed = 1'b0;
  int unsigned     follow_core = 0;
  line_t           follow_line = '0;
  longint unsigned follow_lead = 0;
  longint unsigned write_accept_cycle = 0;

  // lookups in flight, one per set, in the order the filter serves them
  typedef struct {
    bit              open;
    bit              identified;
    bit              recovery;
    bit              complete_taken;
    int unsigned     requester;
    line_t           line;
    logic [1:0]      opcode;
    outcome_t        outcome;
    logic [1:0]      snoop_kind;
    line_t           snoop_line;
    logic [CORES-1:0] snooped;
    logic [CORES-1:0] acked;
    logic [CORES-1:0] last_seen;
    int unsigned     notices;
    longint unsigned opened;
    longint unsigned acked_cycle;
  } track_t;

  track_t          tracks [SLICES*SETS];
  longint unsigned owed_taken_cycle [2][CORES] = '{default: '{default: 0}};
  int unsigned     open_tracks = 0;
  int unsigned     expected_notices [logic [45:0]];
  int unsigned     expected_notice_count = 0;

  // output stability
  bit              snp_waiting [CORES];
  logic [63:0]     snp_previous [CORES];
  longint unsigned snp_valid_since [CORES];
  bit              home_waiting = 1'b0;
  logic [63:0]     home_previous = '0;

  // statistics
  longint unsigned count_accepted = 0;
  longint unsigned count_completes = 0;
  longint unsigned count_completes_core [CORES];
  longint unsigned count_snoop_invalidate = 0;
  longint unsigned count_snoop_share = 0;
  longint unsigned count_victims = 0;
  longint unsigned count_dirty_acks = 0;
  longint unsigned count_notices = 0;
  longint unsigned count_poisoned = 0;
  longint unsigned count_recoveries = 0;
  longint unsigned count_empty_set_lines = 0;
  longint unsigned count_corrected_lookups = 0;
  longint unsigned count_hits = 0;
  longint unsigned count_misses = 0;
  longint unsigned count_queue_full = 0;
  longint unsigned count_home_reads = 0;
  longint unsigned last_progress = 0;
  longint unsigned next_report = 0;

  // latency and throughput measurement
  bit              latency_enable = 1'b0;
  int unsigned     latency_worst = 0;
  int unsigned     latency_seen [SLICES][2];
  int unsigned     latency_by_phase [SLICES][2];
  bit              window_active = 1'b0;
  longint unsigned window_completes = 0;
  int unsigned     first_cycle_accepts = 0;
  bit              first_cycle_home = 1'b0;

  // clock from +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // stop with a reason
  function automatic void fail(string message);
    $display("BENCH FAIL: cycle %0d, test %s: %s", cycle, test_name, message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic string line_text(line_t line);
    return $sformatf("%h (slice %0d set %0d)", line, line_slice(line), line_set(line));
  endfunction

  // --------------------------------------------------------------------------
  // reset of the bench's own state

  function automatic void clear_models();
    for (int c = 0; c < CORES; c++) begin
      cores[c].clear();
      directed[c].delete();
      recovery_keys[c].delete();
      req_taken[c] = 0;
      rsp_taken[c] = 0;
      snp_waiting[c] = 0;
    end
    directory.reset();
    for (int key = 0; key < SLICES * SETS; key++)
      tracks[key].open = 0;
    open_tracks = 0;
    expected_notices.delete();
    expected_notice_count = 0;
    home_queue.delete();
    home_expect.delete();
    home_taken = 0;
    home_waiting = 0;
  endfunction

  // --------------------------------------------------------------------------
  // lookup tracking

  function automatic bit track_done(int unsigned key);
    if (tracks[key].recovery)
      return tracks[key].snooped == '1 && tracks[key].last_seen == '1 && tracks[key].notices == 0;
    return tracks[key].identified && tracks[key].complete_taken && tracks[key].snooped == tracks[key].outcome.snoop_mask
           && tracks[key].acked == tracks[key].outcome.snoop_mask && tracks[key].notices == 0;
  endfunction

  function automatic void track_close_if_done(int unsigned key);
    if (tracks[key].open && track_done(key)) begin
      tracks[key].open = 0;
      open_tracks--;
    end
  endfunction

  function automatic void track_open(int unsigned key);
    tracks[key].open = 1;
    tracks[key].identified = 0;
    tracks[key].recovery = 0;
    tracks[key].complete_taken = 0;
    tracks[key].snooped = '0;
    tracks[key].acked = '0;
    tracks[key].last_seen = '0;
    tracks[key].notices = 0;
    tracks[key].snoop_kind = CMD_SNOOP_NONE;
    tracks[key].snoop_line = '0;
    tracks[key].opened = cycle;
    open_tracks++;
  endfunction

  function automatic string track_text(int unsigned key);
    track_t t = tracks[key];
    if (t.recovery)
      return $sformatf("recovery of slice %0d set %0d since cycle %0d: SnpSetInvalidate taken by %b, last SetLine from %b, %0d notices owed",
                       key / SETS, key % SETS, t.opened, t.snooped, t.last_seen, t.notices);
    if (!t.identified)
      return $sformatf("slice %0d set %0d: snoops of line %h taken by %b since cycle %0d with no Complete yet",
                       key / SETS, key % SETS, t.snoop_line, t.snooped, t.opened);
    return $sformatf("slice %0d set %0d: core %0d opcode %0d line %h, snoops expected %b taken %b acked %b, %0d notices owed%s",
                     key / SETS, key % SETS, t.requester, t.opcode, t.line, t.outcome.snoop_mask, t.snooped,
                     t.acked, t.notices,
                     t.complete_taken ? "" : ", and its Complete still waits at the core (a set stays busy until the requester has taken the Complete)");
  endfunction

  function automatic logic [45:0] notice_key(line_t line, int unsigned core, bit poison);
    logic [2:0] core_bits = core[2:0];
    return {poison, core_bits, line};
  endfunction

  function automatic void expect_notice(line_t line, int unsigned core, bit poison);
    logic [45:0] key = notice_key(line, core, poison);
    if (expected_notices.exists(key))
      expected_notices[key]++;
    else
      expected_notices[key] = 1;
    expected_notice_count++;
    tracks[line_key(line)].notices++;
  endfunction

  // coherence of the cores' caches for one line
  function automatic void check_coherence(line_t line, int unsigned requester, bit unique_grant);
    for (int c = 0; c < CORES; c++) begin
      if (c == requester)
        continue;
      if (unique_grant && cores[c].holds(line))
        fail($sformatf("core %0d granted line %s unique while core %0d still holds it", requester, line_text(line), c));
      if (!unique_grant && cores[c].holds_unique(line))
        fail($sformatf("core %0d granted line %s shared while core %0d holds it unique", requester, line_text(line), c));
    end
  endfunction

  // at most one core holds a line unique, and then no other core holds it
  function automatic void check_line(line_t line, string event_text);
    int unsigned holders = 0;
    int unsigned owners = 0;
    for (int c = 0; c < CORES; c++) begin
      holders += cores[c].holds(line);
      owners += cores[c].holds_unique(line);
    end
    if (owners > 1 || (owners == 1 && holders > 1))
      fail($sformatf("after %s, line %s is held by %0d cores, %0d of them unique", event_text, line_text(line), holders,
                     owners));
  endfunction

  // a Complete appeared at core c's port: the filter has served this lookup
  function automatic void on_complete_shown(int unsigned c, logic [63:0] data);
    line_t line = data[47:6];
    logic [1:0] opcode = data[5:4];
    bit unique_grant = data[2];
    int unsigned key = line_key(line);
    string error;
    outcome_t outcome;

    error = cores[c].check_complete(line, opcode);
    if (error != "")
      fail(error);
    if (tracks[key].open && (tracks[key].identified || tracks[key].recovery))
      fail($sformatf("Complete to core %0d for line %s before the earlier work on its set finished: %s",
                     c, line_text(line), track_text(key)));
    if (!tracks[key].open)
      track_open(key);

    outcome = directory.lookup(c, line, opcode);
    if (outcome.uncorrectable)
      fail($sformatf("Complete to core %0d for line %s from a set that holds an uncorrectable entry", c, line_text(line)));
    tracks[key].identified = 1;
    tracks[key].complete_taken = 0;
    tracks[key].requester = c;
    tracks[key].line = line;
    tracks[key].opcode = opcode;
    tracks[key].outcome = outcome;
    if (outcome.hit)
      count_hits++;
    else
      count_misses++;
    if (outcome.corrected)
      count_corrected_lookups++;
    if (outcome.victim)
      count_victims++;

    if (unique_grant != outcome.grant_unique)
      fail($sformatf("Complete to core %0d for line %s opcode %0d grants %s, expected %s", c, line_text(line), opcode,
                     unique_grant ? "unique" : "shared", outcome.grant_unique ? "unique" : "shared"));
    if (tracks[key].snooped != '0) begin
      if (tracks[key].snoop_kind != outcome.snoop || tracks[key].snoop_line != outcome.snoop_line
          || (tracks[key].snooped & ~outcome.snoop_mask) != '0)
        fail($sformatf("lookup of core %0d opcode %0d line %s snooped line %h kind %0d at cores %b, expected line %h kind %0d at cores %b (or a later lookup on the set started before this Complete reached its core)",
                       c, opcode, line_text(line), tracks[key].snoop_line, tracks[key].snoop_kind, tracks[key].snooped,
                       outcome.snoop_line, outcome.snoop, outcome.snoop_mask));
    end
    if (!outcome.complete_at_once && (tracks[key].acked != outcome.snoop_mask || tracks[key].notices != 0))
      fail($sformatf("Complete to core %0d for line %s before every Ack and RecallNotice of its lookup: %s",
                     c, line_text(line), track_text(key)));
  endfunction

  // core c took a Complete
  function automatic void on_complete_taken(int unsigned c, logic [63:0] data);
    line_t line = data[47:6];
    logic [1:0] opcode = data[5:4];
    bit unique_grant = data[2];
    int unsigned key = line_key(line);
    longint unsigned accept_cycle;
    string error;

    error = cores[c].complete(line, opcode, unique_grant, accept_cycle);
    if (error != "")
      fail(error);
    if (opcode == REQ_READ_SHARED || opcode == REQ_READ_UNIQUE)
      check_coherence(line, c, unique_grant);
    check_line(line, "a Complete");
    tracks[key].complete_taken = 1;
    if (!tracks[key].outcome.complete_at_once)
      owed_taken_cycle[line_slice(line) / 2][c] = cycle;

    count_completes++;
    count_completes_core[c]++;
    if (sweep_on)
      sweep_completed(line);
    if (window_active)
      window_completes++;
    if (latency_enable && tracks[key].outcome.complete_at_once) begin
      int unsigned latency = int'(snp_valid_since[c] - 1 - accept_cycle);
      $display("  latency: core %0d slice %0d accepted at edge %0d (parity %0d), Complete after %0d cycles",
               c, line_slice(line), accept_cycle, accept_cycle % 2, latency);
      latency_seen[line_slice(line)][accept_cycle % 2]++;
      if (latency_by_phase[line_slice(line)][accept_cycle % 2] == 0)
        latency_by_phase[line_slice(line)][accept_cycle % 2] = latency;
      else if (latency_by_phase[line_slice(line)][accept_cycle % 2] != latency)
        fail($sformatf("idle lookups of slice %0d accepted at edges of parity %0d took %0d and %0d cycles",
                       line_slice(line), accept_cycle % 2, latency_by_phase[line_slice(line)][accept_cycle % 2],
                       latency));
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("lookup latency %0d cycles exceeds the limit of %0d", latency, LATENCY_LIMIT));
    end
    track_close_if_done(key);
  endfunction

  // a SnpInvalidate or SnpShare reached core c
  function automatic void on_snoop(int unsigned c, logic [63:0] data);
    line_t line = data[47:6];
    logic [1:0] kind = (data[1:0] == SNP_INVALIDATE) ? CMD_SNOOP_INVALIDATE : CMD_SNOOP_SHARE;
    int unsigned key = line_key(line);
    bit dirty;
    string error;

    if (tracks[key].open && !track_done(key)) begin
      if (tracks[key].recovery)
        fail($sformatf("snoop to core %0d for line %s during the recovery of its set", c, line_text(line)));
      if (tracks[key].identified) begin
        if (tracks[key].outcome.snoop != kind || tracks[key].outcome.snoop_line != line
            || !tracks[key].outcome.snoop_mask[c] || tracks[key].snooped[c])
          fail($sformatf("unexpected snoop kind %0d to core %0d for line %s: %s", kind, c, line_text(line), track_text(key)));
      end
      else if (tracks[key].snoop_kind != kind || tracks[key].snoop_line != line || tracks[key].snooped[c]) begin
        fail($sformatf("snoop kind %0d to core %0d for line %s does not belong with the lookup in flight: %s",
                       kind, c, line_text(line), track_text(key)));
      end
    end
    else begin
      if (tracks[key].open)
        track_close_if_done(key);
      track_open(key);
    end
    tracks[key].snoop_kind = kind;
    tracks[key].snoop_line = line;
    tracks[key].snooped[c] = 1;
    if (kind == CMD_SNOOP_INVALIDATE)
      count_snoop_invalidate++;
    else
      count_snoop_share++;

    error = cores[c].snoop(data[1:0], line, data[54:48], cycle, dirty);
    if (error != "")
      fail(error);
    check_line(line, "a snoop");
    track_close_if_done(key);
  endfunction

  // a SnpSetInvalidate reached core c
  function automatic void on_set_invalidate(int unsigned c, logic [63:0] data);
    int unsigned slice = data[7:6];
    int unsigned set = data[15:8];
    int unsigned key = set_key(slice, set);
    logic [27:0] entry;

    if (tracks[key].open && tracks[key].recovery && !track_done(key)) begin
      if (tracks[key].snooped[c])
        fail($sformatf("second SnpSetInvalidate to core %0d for slice %0d set %0d in one recovery", c, slice, set));
    end
    else begin
      if (tracks[key].open)
        fail($sformatf("SnpSetInvalidate to core %0d for slice %0d set %0d while a lookup there is unfinished: %s",
                       c, slice, set, track_text(key)));
      if (!directory.set_has_uncorrectable(slice, set))
        fail($sformatf("recovery of slice %0d set %0d, which holds no uncorrectable entry", slice, set));
      track_open(key);
      tracks[key].recovery = 1;
      entry = directory.recover(slice, set);
      count_recoveries++;
      $display("  cycle %0d: recovery of slice %0d set %0d (way %0d, syndrome %h)", cycle, slice, set, entry[13:10],
               entry[20:14]);
    end
    tracks[key].snooped[c] = 1;
    recovery_keys[c].push_back(key);
    cores[c].set_invalidate(data[15:6], cycle);
  endfunction

  // a response was taken from core c
  function automatic void on_response(int unsigned c, logic [63:0] data);
    if (data[0] == RSP_ACK) begin
      snoop_record_t record = cores[c].snoops[int'(data[54:48])];
      int unsigned key = line_key(record.line);
      if (!tracks[key].open || tracks[key].recovery || !tracks[key].snooped[c] || tracks[key].acked[c])
        fail($sformatf("Ack of core %0d for line %s matches no lookup in flight", c, line_text(record.line)));
      tracks[key].acked[c] = 1;
      tracks[key].acked_cycle = cycle;
      if (record.dirty) begin
        count_dirty_acks++;
        expect_notice(record.line, c, 0);
      end
      track_close_if_done(key);
    end
    else begin
      int unsigned key = recovery_keys[c][0];
      if (data[4] && data[2])
        expect_notice(data[47:6], c, 1);
      if (!data[4])
        count_empty_set_lines++;
      if (data[3]) begin
        tracks[key].last_seen[c] = 1;
        void'(recovery_keys[c].pop_front());
        track_close_if_done(key);
      end
    end
    cores[c].answer_sent(data);
  endfunction

  // something arrived on the home port
  function automatic void on_home(logic [63:0] data);
    case (data[1:0])
      HOME_RECALL_NOTICE: begin
        line_t line = data[47:6];
        logic [45:0] key = notice_key(line, data[50:48], data[52]);
        if (data[5:2] != '0 || data[51] != 1'b1 || data[63:53] != '0)
          fail($sformatf("RecallNotice %h has a bad format", data));
        if (!expected_notices.exists(key) || expected_notices[key] == 0)
          fail($sformatf("unexpected RecallNotice for line %s, core %0d, poison %0d", line_text(line), data[50:48], data[52]));
        expected_notices[key]--;
        if (expected_notices[key] == 0)
          expected_notices.delete(key);
        expected_notice_count--;
        tracks[line_key(line)].notices--;
        count_notices++;
        if (data[52])
          count_poisoned++;
        track_close_if_done(line_key(line));
      end
      HOME_CONFIG_DATA, HOME_LOG_DATA: begin
        home_request_t expected;
        if (home_expect.size() == 0)
          fail($sformatf("read data %h with no read outstanding", data));
        expected = home_expect.pop_front();
        if (data[3:2] != '0 || data[31:10] != '0 || (data[1:0] == HOME_LOG_DATA && data[63:60] != '0))
          fail($sformatf("read data %h has a bad format", data));
        if (data[1:0] != (expected.kind == HOME_LOG_READ ? HOME_LOG_DATA : HOME_CONFIG_DATA) || data[9:4] != expected.index)
          fail($sformatf("read data %h answers the wrong read, expected kind %0d index %0d", data, expected.kind, expected.index));
        if (((data[63:32] ^ expected.value) & expected.mask) != '0)
          fail($sformatf("%s %0d reads %h, expected %h (bits %h checked)%s",
                         expected.kind == HOME_LOG_READ ? "log entry" : "register", expected.index, data[63:32],
                         expected.value, expected.mask, read_note));
        count_home_reads++;
      end
      default: fail($sformatf("home output of unknown type: %h", data));
    endcase
  endfunction

  // a home input packet was taken
  function automatic void on_home_in(home_request_t request);
    case (request.kind)
      HOME_CONFIG_WRITE: begin
        directory.config_write(request.index, request.value, cycle + 1);
        if (request.index == REG_INJECT)
          inject_accept_cycle[request.value[1:0]] = cycle;
        write_accept_cycle = cycle;
        if (follow_armed) begin
          directed_t follow = '{opcode: REQ_READ_SHARED, line: follow_line, not_before: cycle + follow_lead};
          directed[follow_core].push_back(follow);
          follow_armed = 0;
        end
      end
      HOME_CONFIG_READ: begin
        home_request_t expected = request;
        expected.value = directory.config_value(request.index, status_recovery_expect);
        home_expect.push_back(expected);
      end
      HOME_LOG_READ: begin
        home_request_t expected = request;
        expected.value = {4'b0, directory.log_value(request.index)};
        home_expect.push_back(expected);
      end
      default: ;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // stimulus

  function automatic bit slice_allowed(line_t line);
    return gen_slice_mask[line_slice(line)] && !reserved[line_key(line)];
  endfunction

  function automatic line_t random_line();
    logic [63:0] bits = random.next();
    return bits[41:0];
  endfunction

  // a fresh line in a chosen slice and set
  function automatic line_t fresh_line(int unsigned slice, int unsigned set);
    logic [63:0] bits = random.next();
    return make_line(slice, set, bits[31:0]);
  endfunction

  function automatic logic [1:0] evict_opcode(int unsigned c, line_t line);
    return cores[c].state_of(line) == LINE_UNIQUE_DIRTY ? REQ_DIRTY_EVICT : REQ_CLEAN_EVICT;
  endfunction

  function automatic bit generate_request(int unsigned c, output logic [1:0] opcode, output line_t line);
    opcode = REQ_READ_SHARED;
    line = '0;

    if (random.chance(gen_evict_percent) && cores[c].pick_evictable(line) && slice_allowed(line)) begin
      opcode = evict_opcode(c, line);
      return 1;
    end
    opcode = random.chance(gen_unique_percent) ? REQ_READ_UNIQUE : REQ_READ_SHARED;
    for (int attempt = 0; attempt < 4; attempt++) begin
      int unsigned roll = random.below(100);
      if (roll < gen_fresh_percent || pool.size() == 0)
        line = random_line();
      else if (roll < gen_fresh_percent + gen_own_percent && cores[c].pick_held(line))
        ;
      else
        line = pool[random.below(pool.size())];
      if (slice_allowed(line))
        return 1;
    end
    return 0;
  endfunction

  // a pool of lines crowded into a few sets, for sharing and replacement
  function automatic void build_pool(int unsigned lines, int unsigned sets);
    int unsigned keys [$];
    pool.delete();
    while (keys.size() < sets) begin
      int unsigned key = random.below(SLICES * SETS);
      if (!reserved[key])
        keys.push_back(key);
    end
    for (int i = 0; i < lines; i++) begin
      int unsigned key = keys[i % sets];
      pool.push_back(fresh_line(key / SETS, key % SETS));
    end
  endfunction

  function automatic void present_request(int unsigned c, logic [1:0] opcode, line_t line);
    logic [63:0] bits = random.next();
    cores[c].send(opcode, line);
    req_valid[c] = 1'b1;
    req_line[c] = line;
    req_data[c] = {bits[63:48], line, bits[5:2], opcode};
  endfunction

  // set the inputs for the next edge
  function automatic void drive();
    rst_n = !reset_asserted;
    test_mbist_en = mbist_enable;

    // keep every port busy through the first edges of a reset or BIST run
    if (offer_edges != 0) begin
      offer_edges--;
      offer_transfers();
      return;
    end
    if (withdraw) begin
      withdraw = 0;
      withdraw_transfers();
    end

    // requests
    for (int c = 0; c < CORES; c++) begin
      if (req_valid[c] && !req_taken[c] && !reset_asserted)
        continue;
      req_taken[c] = 0;
      req_valid[c] = 1'b0;
      if (reset_asserted)
        continue;
      if (directed[c].size() != 0 && directed[c][0].not_before <= cycle + 1) begin
        directed_t next = directed[c].pop_front();
        if (next.opcode == REQ_CLEAN_EVICT || next.opcode == REQ_DIRTY_EVICT) begin
          if (!cores[c].may_evict(next.line))
            fail($sformatf("test asks core %0d to evict line %h, which it cannot", c, next.line));
          next.opcode = evict_opcode(c, next.line);
        end
        present_request(c, next.opcode, next.line);
      end
      else if (directed[c].size() != 0) begin
        continue;
      end
      else if (sweep_on && fabric_ready) begin
        logic [1:0] opcode;
        line_t line;
        if (sweep_pick(c, opcode, line))
          present_request(c, opcode, line);
      end
      else if (stream_on && fabric_ready) begin
        logic [1:0] opcode;
        line_t line;
        if (stream_pick(c, opcode, line))
          present_request(c, opcode, line);
      end
      else if (traffic_on && fabric_ready && gen_enable[c] && random.chance(gen_issue_percent)) begin
        logic [1:0] opcode;
        line_t line;
        if (generate_request(c, opcode, line))
          present_request(c, opcode, line);
      end
    end

    // snoop readiness
    for (int c = 0; c < CORES; c++)
      snp_ready[c] = !reset_asserted && !snp_hold[c] && random.chance(snp_ready_percent);

    // responses
    for (int c = 0; c < CORES; c++) begin
      if (rsp_valid[c] && !rsp_taken[c] && !reset_asserted)
        continue;
      rsp_taken[c] = 0;
      rsp_valid[c] = 1'b0;
      if (!reset_asserted) begin
        int pick = cores[c].pick_answer(cycle + 1);
        if (pick >= 0) begin
          rsp_data[c] = cores[c].answers[pick].data;
          rsp_valid[c] = 1'b1;
          cores[c].answers.delete(pick);
        end
      end
    end

    // register reads mixed into traffic; values that move with traffic are not compared
    if (traffic_on && fabric_ready && gen_config_percent != 0 && home_queue.size() < 2
        && random.chance(gen_config_percent)) begin
      int unsigned number = random.below(9);
      if (number == 8)
        log_read(6'(random.below(LOG_ENTRIES)), '0);
      else if (number == REG_CORRECTED || number == REG_UNCORRECTABLE || number == REG_LOG_STATUS)
        config_read(number[5:0], '0);
      else if (number == REG_STATUS)
        config_read(number[5:0], 32'h1);
      else
        config_read(number[5:0]);
    end

    // home port
    home_out_ready = !reset_asserted && !home_hold && random.chance(home_ready_percent);
    if (!(home_in_valid && !home_taken) || reset_asserted) begin
      home_taken = 0;
      home_in_valid = 1'b0;
      if (!reset_asserted && home_queue.size() != 0) begin
        home_current = home_queue.pop_front();
        home_in_valid = 1'b1;
        home_in_data = {home_current.value, 22'b0, home_current.index, 2'b0, home_current.kind};
        if (home_current.kind != HOME_CONFIG_WRITE) begin
          logic [63:0] bits = random.next();
          home_in_data[63:32] = bits[31:0];
        end
      end
    end
  endfunction

  // What waited stays valid and every ready input is 1. An idle channel gets a
  // request, an Ack or a ConfigRead that no model records, since the reset drops it.
  function automatic void offer_transfers();
    for (int c = 0; c < CORES; c++) begin
      logic [63:0] bits = random.next();
      if (!req_valid[c]) begin
        req_valid[c] = 1'b1;
        req_data[c] = {bits[63:2], REQ_READ_SHARED};
      end
      if (!rsp_valid[c]) begin
        rsp_valid[c] = 1'b1;
        rsp_data[c] = {bits[63:5], 4'b0, RSP_ACK};
      end
      req_taken[c] = 0;
      rsp_taken[c] = 0;
      snp_ready[c] = 1'b1;
    end
    home_out_ready = 1'b1;
    if (!home_in_valid) begin
      home_in_valid = 1'b1;
      home_in_data = {54'b0, REG_STATUS, 2'b0, HOME_CONFIG_READ};
    end
    home_taken = 0;
  endfunction

  function automatic void withdraw_transfers();
    for (int c = 0; c < CORES; c++) begin
      req_valid[c] = 1'b0;
      req_taken[c] = 0;
      rsp_valid[c] = 1'b0;
      rsp_taken[c] = 0;
    end
    home_in_valid = 1'b0;
    home_taken = 0;
  endfunction

  // --------------------------------------------------------------------------
  // observation of one edge

  function automatic bit outputs_quiet();
    if (home_in_ready || home_out_valid)
      return 0;
    for (int c = 0; c < CORES; c++)
      if (req_ready[c] || rsp_ready[c] || snp_valid[c])
        return 0;
    return 1;
  endfunction

  // the ready and valid outputs at 1 by port name, transfers first
  function automatic string loud_outputs();
    string transfers [$];
    string others [$];
    string text;
    for (int c = 0; c < CORES; c++) begin
      if (req_ready[c] && req_valid[c])
        transfers.push_back($sformatf("core%0d_req_ready", c));
      else if (req_ready[c])
        others.push_back($sformatf("core%0d_req_ready", c));
      if (rsp_ready[c] && rsp_valid[c])
        transfers.push_back($sformatf("core%0d_rsp_ready", c));
      else if (rsp_ready[c])
        others.push_back($sformatf("core%0d_rsp_ready", c));
      if (snp_valid[c] && snp_ready[c])
        transfers.push_back($sformatf("core%0d_snp_valid", c));
      else if (snp_valid[c])
        others.push_back($sformatf("core%0d_snp_valid", c));
    end
    if (home_in_ready && home_in_valid)
      transfers.push_back("home_in_ready");
    else if (home_in_ready)
      others.push_back("home_in_ready");
    if (home_out_valid && home_out_ready)
      transfers.push_back("home_out_valid");
    else if (home_out_valid)
      others.push_back("home_out_valid");

    text = "";
    if (transfers.size() != 0) begin
      text = $sformatf("%0d transfers (%s", transfers.size(), transfers[0]);
      for (int i = 1; i < transfers.size(); i++)
        text = {text, ", ", transfers[i]};
      text = {text, ")"};
    end
    if (others.size() != 0) begin
      if (text != "")
        text = {text, " and "};
      text = {text, $sformatf("%0d ready or valid outputs at 1 with no transfer offered (%s", others.size(), others[0])};
      for (int i = 1; i < others.size() && i < 4; i++)
        text = {text, ", ", others[i]};
      text = {text, (others.size() > 4) ? ", ...)" : ")"};
    end
    return text;
  endfunction

  function automatic bit readys_all_high();
    if (!home_in_ready)
      return 0;
    for (int c = 0; c < CORES; c++)
      if (!req_ready[c] || !rsp_ready[c])
        return 0;
    return 1;
  endfunction

  function automatic bit readys_any_high();
    if (home_in_ready)
      return 1;
    for (int c = 0; c < CORES; c++)
      if (req_ready[c] || rsp_ready[c])
        return 1;
    return 0;
  endfunction

  // report the transfers at the first edge of a reset or BIST run, which the reset drops
  function automatic void report_first_edge();
    int unsigned requests = 0;
    int unsigned responses = 0;
    int unsigned snoops = 0;
    for (int c = 0; c < CORES; c++) begin
      requests += req_valid[c] && req_ready[c];
      responses += rsp_valid[c] && rsp_ready[c];
      snoops += snp_valid[c] && snp_ready[c];
    end
    if (requests + responses + snoops != 0 || (home_in_valid && home_in_ready) || (home_out_valid && home_out_ready))
      $display("  cycle %0d: dropped at the first edge: %0d requests, %0d responses, %0d snoops, home input %0d, home output %0d",
               cycle, requests, responses, snoops, home_in_valid && home_in_ready, home_out_valid && home_out_ready);
  endfunction

  function automatic void observe_reset_and_mode();
    bit held = reset_asserted || mbist_enable;
    if (held) begin
      if (quiet_edges == 0)
        report_first_edge();
      if (quiet_edges >= RESET_GRACE && !outputs_quiet()) begin
        string held_by = "a BIST run (test_mbist_en high)";
        if (reset_asserted)
          held_by = "a reset (rst_n low)";
        fail($sformatf("%s at edge %0d of %s, where edge 1 is the first that samples it", loud_outputs(),
                       quiet_edges + 1, held_by));
      end
      quiet_edges++;
      fabric_ready = 0;
      release_cycle = 0;
    end
    else if (!fabric_ready) begin
      if (release_cycle == 0)
        release_cycle = cycle;
      if (readys_any_high()) begin
        if (!readys_all_high())
          fail("the ready outputs did not rise together after initialisation");
        if (snp_valid_any() || home_out_valid)
          fail("a valid output rose with the readys after initialisation");
        if (cycle - release_cycle < SWEEP_CYCLES)
          fail($sformatf("the readys rose %0d cycles after reset ended, before the %0d-cycle sweep could finish",
                         cycle - release_cycle, SWEEP_CYCLES));
        fabric_ready = 1;
        ready_rise_cycle = cycle;
        quiet_edges = 0;
        $display("  cycle %0d: readys rose %0d cycles after the release", cycle, cycle - release_cycle);
      end
      else if (!outputs_quiet()) begin
        fail("a valid output is 1 before initialisation finished");
      end
    end

    // memory BIST outputs
    if (reset_asserted) begin
      if (quiet_edges > RESULT_GRACE && (test_mbist_done || test_mbist_fail))
        fail("test_mbist_done or test_mbist_fail is 1 while rst_n is low");
      mbist_state = 0;
    end
    else if (mbist_state == 0) begin
      if (quiet_edges > RESULT_GRACE || fabric_ready)
        if (test_mbist_done || test_mbist_fail)
          fail("test_mbist_done or test_mbist_fail is 1 with no BIST run since reset");
    end
    else if (mbist_state == 1) begin
      mbist_edges++;
      if (test_mbist_done && mbist_edges > RESULT_GRACE) begin
        mbist_cycles = cycle - mbist_start_cycle;
        mbist_fail_seen = test_mbist_fail;
        mbist_state = 2;
        $display("  cycle %0d: test_mbist_done after %0d cycles, test_mbist_fail %0d", cycle, mbist_cycles,
                 test_mbist_fail);
        if (mbist_cycles < MBIST_MIN_CYCLES || mbist_cycles > MBIST_MAX_CYCLES)
          fail($sformatf("memory BIST took %0d cycles, outside %0d to %0d", mbist_cycles, MBIST_MIN_CYCLES,
                         MBIST_MAX_CYCLES));
      end
      if (mbist_edges > MBIST_MAX_CYCLES + 100)
        fail("test_mbist_done never rose");
    end
    else begin
      if (!test_mbist_done || test_mbist_fail != mbist_fail_seen)
        fail("test_mbist_done or test_mbist_fail changed after the BIST run finished");
    end

    // scan outputs are gated by test_scan_en, in and out of reset
    if (!test_scan_en && test_scan_out !== '0)
      fail($sformatf("test_scan_out is %h while test_scan_en is 0", test_scan_out));
  endfunction

  // print every transfer of this edge, and snoop messages waiting at a core
  function automatic void trace_transfers();
    if (home_out_valid && home_out_ready)
      $display("    %0d home_out %h", cycle, home_out_data);
    if (home_in_valid && home_in_ready)
      $display("    %0d home_in  %h", cycle, home_in_data);
    for (int c = 0; c < CORES; c++) begin
      if (snp_valid[c])
        $display("    %0d core %0d snp %s %h type %0d line %h", cycle, c, snp_ready[c] ? "taken " : "waits ", snp_data[c],
                 snp_data[c][1:0], snp_data[c][47:6]);
      if (rsp_valid[c] && rsp_ready[c])
        $display("    %0d core %0d rsp %h", cycle, c, rsp_data[c]);
      if (req_valid[c] && req_ready[c])
        $display("    %0d core %0d req %h op %0d line %h", cycle, c, req_data[c], req_data[c][1:0], req_data[c][47:6]);
    end
  endfunction

  function automatic bit snp_valid_any();
    for (int c = 0; c < CORES; c++)
      if (snp_valid[c])
        return 1;
    return 0;
  endfunction

  function automatic void observe();
    bit active;
    cycle++;
    observe_reset_and_mode();
    active = fabric_ready && !reset_asserted && !mbist_enable;

    if (active) begin
      // valid held with its data until taken
      for (int c = 0; c < CORES; c++) begin
        if (snp_waiting[c] && (!snp_valid[c] || snp_data[c] != snp_previous[c]))
          fail($sformatf("core %0d snoop channel dropped or changed a message before it was taken", c));
        if (snp_valid[c] && !snp_waiting[c]) begin
          snp_valid_since[c] = cycle;
          if (snp_data[c][1:0] == SNP_COMPLETE)
            on_complete_shown(c, snp_data[c]);
        end
        snp_waiting[c] = snp_valid[c] && !snp_ready[c];
        snp_previous[c] = snp_data[c];
      end
      if (home_waiting && (!home_out_valid || home_out_data != home_previous))
        fail("home output dropped or changed a message before it was taken");
      home_waiting = home_out_valid && !home_out_ready;
      home_previous = home_out_data;

      // home output first, then snoops, then responses, so that cause comes before effect
      if (verbose)
        trace_transfers();
      if (home_out_valid && home_out_ready) begin
        on_home(home_out_data);
        last_progress = cycle;
      end
      for (int c = 0; c < CORES; c++) begin
        if (snp_valid[c] && snp_ready[c]) begin
          logic [63:0] data = snp_data[c];
          last_progress = cycle;
          if (data[3] != 1'b0 || data[63:55] != '0)
            fail($sformatf("snoop message %h to core %0d has reserved bits set", data, c));
          if (data[1:0] != SNP_COMPLETE && (data[2] != 1'b0 || data[5:4] != '0))
            fail($sformatf("snoop message %h to core %0d sets Complete fields", data, c));
          case (data[1:0])
            SNP_COMPLETE: begin
              if (data[54:48] != '0)
                fail($sformatf("Complete %h to core %0d carries a snoop identifier", data, c));
              on_complete_taken(c, data);
            end
            SNP_SET_INVALIDATE: begin
              if (data[54:48] != '0 || data[47:16] != '0)
                fail($sformatf("SnpSetInvalidate %h to core %0d has bits set outside [15:6]", data, c));
              on_set_invalidate(c, data);
            end
            default: on_snoop(c, data);
          endcase
          if (wait_watch && c == wait_core)
            wait_transfer(data);
        end
      end
      for (int c = 0; c < CORES; c++) begin
        if (rsp_valid[c] && rsp_ready[c]) begin
          rsp_taken[c] = 1;
          on_response(c, rsp_data[c]);
          last_progress = cycle;
        end
      end
      for (int c = 0; c < CORES; c++) begin
        if (req_valid[c] && req_ready[c]) begin
          req_taken[c] = 1;
          cores[c].accepted(req_line[c], cycle);
          if (cycle == ready_rise_cycle)
            first_cycle_accepts++;
          count_accepted++;
          last_progress = cycle;
        end
        else if (req_valid[c]) begin
          count_queue_full++;
        end
      end
      if (home_in_valid && home_in_ready) begin
        home_taken = 1;
        if (cycle == ready_rise_cycle)
          first_cycle_home = 1;
        on_home_in(home_current);
        last_progress = cycle;
      end
    end

    if (!active || idle_now)
      last_progress = cycle;
    if (cycle - last_progress > 2000)
      fail({"watchdog: no transfer on any port for 2000 cycles while work is pending:", pending_text()});
    if (cycle >= cycle_limit)
      fail($sformatf("watchdog: the run reached its limit of %0d cycles", cycle_limit));
    if (cycle >= next_report) begin
      $display("  cycle %0d: %0d accepted, %0d completed, %0d snoops, %0d victims, %0d notices (%0d poisoned), %0d recoveries",
               cycle, count_accepted, count_completes, count_snoop_invalidate + count_snoop_share, count_victims,
               count_notices, count_poisoned, count_recoveries);
      next_report = cycle + 2000;
    end
  endfunction

  // one clock cycle: drive at the falling edge, then observe what the rising edge will take
  event            cycle_done;
  bit              idle_now = 1'b0;
  string           stall_text = "";

  always @(negedge clk) begin
    drive();
    #(period_ns / 4.0);
    observe();
    idle_now = bench_idle();
    if (stall_text != "")
      fail({stall_text, pending_text()});
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic ticks(int unsigned count);
    repeat (count) tick();
  endtask

  // --------------------------------------------------------------------------
  // sequencing helpers

  function automatic bit bench_idle();
    if (open_tracks != 0 || expected_notice_count != 0 || home_queue.size() != 0 || home_expect.size() != 0)
      return 0;
    if ((home_in_valid && !home_taken) || home_out_valid)
      return 0;
    for (int c = 0; c < CORES; c++) begin
      if (!cores[c].idle() || directed[c].size() != 0 || (req_valid[c] && !req_taken[c])
          || (rsp_valid[c] && !rsp_taken[c]) || snp_valid[c])
        return 0;
    end
    return 1;
  endfunction

  function automatic string pending_text();
    string text = "";
    int shown = 0;
    for (int c = 0; c < CORES; c++) begin
      if (cores[c].outstanding_count != 0)
        text = {text, $sformatf("\n    core %0d: %0d requests outstanding", c, cores[c].outstanding_count)};
      if (cores[c].answers.size() != 0 || (rsp_valid[c] && !rsp_taken[c]))
        text = {text, $sformatf("\n    core %0d: %0d answers waiting", c, cores[c].answers.size())};
      if (snp_valid[c])
        text = {text, $sformatf("\n    core %0d: snoop channel holds %h", c, snp_data[c])};
    end
    for (int key = 0; key < SLICES * SETS && shown < 8; key++) begin
      if (tracks[key].open) begin
        text = {text, "\n    ", track_text(key)};
        shown++;
      end
    end
    foreach (expected_notices[key])
      text = {text, $sformatf("\n    RecallNotice owed: line %h core %0d poison %0d", key[41:0], key[44:42], key[45])};
    if (home_expect.size() != 0 || home_queue.size() != 0)
      text = {text, $sformatf("\n    %0d home reads unanswered, %0d packets not sent", home_expect.size(), home_queue.size())};
    return text;
  endfunction

  // wait until every request, snoop, notice and read is answered
  task automatic wait_idle(int unsigned limit = 5000, int unsigned settle = 8);
    longint unsigned start = cycle;
    tick();
    while (!idle_now) begin
      if (cycle - start > limit)
        stall_text = $sformatf("nothing moved to completion within %0d cycles; still pending:", limit);
      tick();
    end
    ticks(settle);
    if (!idle_now)
      stall_text = "new work appeared while idle:";
    tick();
  endtask

  task automatic wait_ready(int unsigned limit = 2000);
    longint unsigned start = cycle;
    while (!fabric_ready) begin
      if (cycle - start > limit)
        fail($sformatf("the readys did not rise within %0d cycles of reset or BIST", limit));
      tick();
    end
  endtask

  task automatic apply_reset(int unsigned length, bit offer = 0);
    reset_asserted = 1;
    quiet_edges = 0;
    withdraw = 1;
    $display("  cycle %0d: rst_n low for %0d cycles", cycle, length);
    if (offer) begin
      offer_edges = random.between(2, 4);
      $display("  cycle %0d: transfers offered on every port for %0d edges", cycle, offer_edges);
    end
    clear_models();
    ticks(length);
    reset_asserted = 0;
    reset_end_cycle = cycle;
  endtask

  task automatic start_mbist(bit offer = 0);
    mbist_enable = 1;
    mbist_state = 1;
    mbist_edges = 0;
    mbist_start_cycle = cycle + 1;
    quiet_edges = 0;
    withdraw = 1;
    if (offer) begin
      offer_edges = random.between(2, 4);
      $display("  cycle %0d: transfers offered on every port for %0d edges", cycle, offer_edges);
    end
    clear_models();
  endtask

  // nothing of one slice is in flight
  function automatic bit slice_quiet(int unsigned slice);
    for (int c = 0; c < CORES; c++)
      if (cores[c].outstanding_per_slice[slice] != 0)
        return 0;
    for (int set = 0; set < SETS; set++)
      if (tracks[set_key(slice, set)].open)
        return 0;
    return 1;
  endfunction

  function automatic void request(int unsigned c, logic [1:0] opcode, line_t line, longint unsigned not_before = 0);
    directed_t entry;
    entry.opcode = opcode;
    entry.line = line;
    entry.not_before = not_before;
    directed[c].push_back(entry);
  endfunction

  task automatic wait_slice_quiet(int unsigned slice, int unsigned limit = 5000);
    longint unsigned start = cycle;
    tick();
    while (!slice_quiet(slice)) begin
      if (cycle - start > limit)
        stall_text = $sformatf("slice %0d still busy after %0d cycles; pending:", slice, limit);
      tick();
    end
  endtask

  task automatic wait_home_sent(int unsigned limit = 2000);
    longint unsigned start = cycle;
    tick();
    while (home_queue.size() != 0 || (home_in_valid && !home_taken)) begin
      if (cycle - start > limit)
        stall_text = $sformatf("home input packets not taken within %0d cycles; pending:", limit);
      tick();
    end
  endtask

  // wait until a directed request has been sent and completed
  task automatic wait_request_done(int unsigned c, line_t line, int unsigned limit = 5000);
    longint unsigned start = cycle;
    tick();
    while (directed[c].size() != 0 || cores[c].has_outstanding(line)) begin
      if (cycle - start > limit)
        stall_text = $sformatf("core %0d request for line %h not completed within %0d cycles; still pending:", c, line, limit);
      tick();
    end
  endtask

  task automatic request_wait(int unsigned c, logic [1:0] opcode, line_t line);
    request(c, opcode, line);
    wait_idle();
  endtask

  function automatic void config_write(logic [5:0] number, logic [31:0] value);
    home_request_t entry = '{kind: HOME_CONFIG_WRITE, index: number, value: value, mask: '0};
    home_queue.push_back(entry);
  endfunction

  function automatic void config_read(logic [5:0] number, logic [31:0] mask = '1);
    home_request_t entry = '{kind: HOME_CONFIG_READ, index: number, value: '0, mask: mask};
    home_queue.push_back(entry);
  endfunction

  function automatic void log_read(logic [5:0] index, logic [31:0] mask = '1);
    home_request_t entry = '{kind: HOME_LOG_READ, index: index, value: '0, mask: mask};
    home_queue.push_back(entry);
  endfunction

  // read every register and the filled part of the log, checking against the model
  task automatic check_registers();
    for (int number = 0; number < 8; number++)
      config_read(number[5:0]);
    config_read(6'd63);
    for (int index = 0; index < LOG_ENTRIES; index++)
      if (index < directory.log_count + 2)
        log_read(index[5:0]);
    wait_idle();
  endtask

  function automatic void expect_state(int unsigned c, line_t line, byte unsigned state);
    byte unsigned actual = cores[c].state_of(line);
    bit match = (state == LINE_UNIQUE_CLEAN) ? (actual >= LINE_UNIQUE_CLEAN) : (actual == state);
    if (!match)
      fail($sformatf("core %0d holds line %s in state %0d, expected %0d", c, line_text(line), actual, state));
  endfunction

  function automatic void expect_count(string what, longint unsigned actual, longint unsigned expected);
    if (actual != expected)
      fail($sformatf("%s: %0d, expected %0d", what, actual, expected));
  endfunction

  function automatic void expect_at_least(string what, longint unsigned actual, longint unsigned expected);
    if (actual < expected)
      fail($sformatf("%s: %0d, expected at least %0d", what, actual, expected));
  endfunction

  // default policies for directed work
  function automatic void set_policy(int unsigned snp_percent, int unsigned home_percent, int unsigned delay_max,
                                     bit in_order = 0);
    snp_ready_percent = snp_percent;
    home_ready_percent = home_percent;
    for (int c = 0; c < CORES; c++) begin
      cores[c].answer_delay_min = 0;
      cores[c].answer_delay_max = delay_max;
      cores[c].answer_in_order = in_order;
    end
  endfunction

  function automatic void set_traffic(bit on, int unsigned issue_percent = 100);
    traffic_on = on;
    gen_issue_percent = issue_percent;
    for (int c = 0; c < CORES; c++)
      gen_enable[c] = 1;
  endfunction

  // run random traffic for a while
  task automatic run_traffic(int unsigned length);
    traffic_on = 1;
    ticks(length);
    traffic_on = 0;
  endtask

  // every core writes back and drops its lines, as before a planned reset or BIST
  task automatic empty_caches(int unsigned limit = 5000);
    for (int c = 0; c < CORES; c++) begin
      line_t lines [$] = cores[c].held;
      foreach (lines[i])
        request(c, REQ_CLEAN_EVICT, lines[i]);
    end
    wait_idle(limit);
  endtask

  // arm an injection in one slice and let the pulse arrive there
  task automatic inject(int unsigned slice, int unsigned bit_a, int unsigned bit_b, bit double_error);
    logic [31:0] value = '0;
    value[1:0] = slice[1:0];
    value[7:2] = bit_a[5:0];
    value[13:8] = bit_b[5:0];
    value[14] = double_error;
    config_write(REG_INJECT, value);
    wait_idle();
    ticks(24);
  endtask

  function automatic void pick_double(output int unsigned bit_a, output int unsigned bit_b);
    bit_a = random.below(64);
    do
      bit_b = random.below(64);
    while (bit_b == bit_a);
  endfunction

  // leave one entry of a set with a double error: the next lookup there starts a recovery
  task automatic plant_uncorrectable(int unsigned slice, int unsigned set, int unsigned c, line_t line);
    int unsigned bit_a, bit_b;
    pick_double(bit_a, bit_b);
    inject(slice, bit_a, bit_b, 1);
    request_wait(c, REQ_READ_SHARED, line);
    if (!directory.set_has_uncorrectable(slice, set))
      fail($sformatf("bench: injection into slice %0d set %0d did not land in the model", slice, set));
  endtask

  // --------------------------------------------------------------------------
  // final checks

  // with nothing in flight, the model's directory must equal the union of the caches
  function automatic void check_final_state();
    longint unsigned tracked = 0;
    longint unsigned held = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          logic [1:0] state = directory.states[slice][set][way];
          logic [CORES-1:0] sharers = directory.sharers[slice][set][way];
          line_t line;
          if (state == STATE_INVALID)
            continue;
          line = make_line(slice, set, directory.tags[slice][set][way]);
          for (int c = 0; c < CORES; c++) begin
            if (sharers[c] != cores[c].holds(line))
              fail($sformatf("line %s: the directory lists sharers %b but core %0d %s it", line_text(line), sharers, c,
                             cores[c].holds(line) ? "holds" : "does not hold"));
            if (sharers[c] && (state == STATE_UNIQUE) != cores[c].holds_unique(line))
              fail($sformatf("line %s: directory state %0d disagrees with core %0d", line_text(line), state, c));
            tracked += sharers[c];
          end
        end
      end
    end
    for (int c = 0; c < CORES; c++)
      held += cores[c].held.size();
    if (held != tracked)
      fail($sformatf("the cores hold %0d lines but the directory tracks %0d", held, tracked));
  endfunction

  task automatic finish_run();
    traffic_on = 0;
    for (int c = 0; c < CORES; c++)
      snp_hold[c] = 0;
    home_hold = 0;
    set_policy(100, 100, 2);
    wait_idle();
    check_final_state();
    check_registers();
    $display("  directory lookups %0d (%0d hits, %0d misses, %0d victims), snoops %0d invalidate %0d share",
             directory.lookups, count_hits, count_misses, count_victims, count_snoop_invalidate, count_snoop_share);
    $display("  %0d dirty Acks, %0d RecallNotices (%0d poisoned), %0d recoveries, %0d corrected lookups, %0d register reads",
             count_dirty_acks, count_notices, count_poisoned, count_recoveries, count_corrected_lookups, count_home_reads);
    $display("FIGURE cycles %0d", cycle);
  endtask

  `include "sf_tb_tests.svh"

  // --------------------------------------------------------------------------
  // run

  initial begin
    int unsigned seed_value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed_value))
      seed = seed_value;
    random = new(seed);
    directory = new();
    for (int c = 0; c < CORES; c++) begin
      cores[c] = new(c, seed);
      req_valid[c] = 1'b0;
      req_data[c] = '0;
      snp_ready[c] = 1'b0;
      rsp_valid[c] = 1'b0;
      rsp_data[c] = '0;
      snp_hold[c] = 0;
      gen_enable[c] = 1;
      gen_next_slice[c] = c % SLICES;
      count_completes_core[c] = 0;
      snp_waiting[c] = 0;
      snp_previous[c] = '0;
      snp_valid_since[c] = 0;
    end
    for (int key = 0; key < SLICES * SETS; key++) begin
      reserved[key] = 0;
      tracks[key].open = 0;
    end
    for (int slice = 0; slice < SLICES; slice++)
      for (int parity = 0; parity < 2; parity++) begin
        latency_seen[slice][parity] = 0;
        latency_by_phase[slice][parity] = 0;
      end
    $display("sf_tb: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    apply_reset(10);
    wait_ready();
    case (test_name)
      "workload":       test_workload();
      "latency":        test_latency();
      "sharing":        test_sharing();
      "allocation":     test_allocation();
      "errors":         test_errors();
      "config":         test_config();
      "backpressure":   test_backpressure();
      "reset":          test_reset();
      "mbist":          test_mbist();
      "mbist_fail": begin
        cycle_limit = 30000;
        test_mbist_failure();
      end
      "random":         test_random();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
    $display("BENCH PASS");
    $finish;
  end

endmodule
