// Catfish-SF reference model

package sf_ref_pkg;
  import sf_pkg::*;

  // line address, bits [47:6] of the physical address
  typedef logic [LINE_BITS-1:0] line_t;

  function automatic int unsigned line_slice(line_t line);
    return int'(line[1:0]);
  endfunction

  function automatic int unsigned line_set(line_t line);
    return int'(line[9:2]);
  endfunction

  function automatic logic [TAG_BITS-1:0] line_tag(line_t line);
    return line[41:10];
  endfunction

  function automatic line_t make_line(int unsigned slice, int unsigned set, logic [TAG_BITS-1:0] tag);
    logic [1:0] slice_bits;
    logic [7:0] set_bits;
    slice_bits = slice[1:0];
    set_bits = set[7:0];
    return {tag, set_bits, slice_bits};
  endfunction

  // one number for a slice and set, used to index per-set tables
  function automatic int unsigned set_key(int unsigned slice, int unsigned set);
    return slice * SETS + set;
  endfunction

  function automatic int unsigned line_key(line_t line);
    return set_key(line_slice(line), line_set(line));
  endfunction

  function automatic int unsigned count_ones(logic [63:0] value);
    int unsigned count = 0;
    for (int i = 0; i < 64; i++)
      count += value[i];
    return count;
  endfunction

  // xorshift generator, so that a seed gives the same run on every simulator
  class sf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (8) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % limit);
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // predicted result of one lookup
  typedef struct {
    bit          uncorrectable;
    bit          hit;
    int          way;
    logic [1:0]  snoop;
    logic [7:0]  snoop_mask;
    line_t       snoop_line;
    bit          complete_at_once;
    bit          grant_unique;
    bit          corrected;
    bit          victim;
  } outcome_t;

  // filter directory, pseudo-LRU and registers
  class sf_directory;
    logic [TAG_BITS-1:0] tags    [SLICES][SETS][WAYS];
    logic [CORES-1:0]    sharers [SLICES][SETS][WAYS];
    logic [1:0]          states  [SLICES][SETS][WAYS];
    logic [63:0]         flips   [SLICES][SETS][WAYS];
    logic [31:0]         plru    [SLICES][SETS];
    int unsigned         positions [64];

    // configuration and error registers
    bit                  log_enable;
    bit                  writeback_enable;
    bit                  inject_pending [SLICES];
    logic [63:0]         inject_flips   [SLICES];
    logic [31:0]         corrected;
    logic [31:0]         uncorrectable;
    int unsigned         log_count;
    bit                  log_overflow;
    logic [27:0]         log_entries [LOG_ENTRIES];
    int unsigned         recoveries;
    int unsigned         lookups;

    // Edges of the last clear and the last event of each register, and of the next
    // events once a test has lined them up. An edge of 0 is unknown, and such an
    // event simply follows every clear applied before it.
    longint unsigned     corrected_clear_edge;
    longint unsigned     corrected_event_edge;
    longint unsigned     uncorrectable_clear_edge;
    longint unsigned     uncorrectable_event_edge;
    longint unsigned     log_clear_edge;
    longint unsigned     log_event_edge;
    logic [27:0]         log_event_entry;
    longint unsigned     control_edge;
    bit                  log_enable_before;
    longint unsigned     next_corrected_edge;
    longint unsigned     next_take_edge;
    longint unsigned     next_log_edge;

    function new();
      int unsigned position = 2;
      for (int bit_index = 0; bit_index < 57; bit_index++) begin
        do
          position++;
        while ((position & (position - 1)) == 0);
        positions[bit_index] = position;
      end
      for (int check = 0; check < 6; check++)
        positions[57 + check] = 1 << check;
      positions[63] = 0;
      for (int i = 0; i < LOG_ENTRIES; i++)
        log_entries[i] = '0;
      reset();
    endfunction

    // reset and BIST both leave every entry invalid and the registers at reset values
    function void reset();
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int set = 0; set < SETS; set++) begin
          clear_set(slice, set);
          plru[slice][set] = '0;
        end
        inject_pending[slice] = 0;
        inject_flips[slice] = '0;
      end
      log_enable = 1;
      writeback_enable = 1;
      corrected = '0;
      uncorrectable = '0;
      log_count = 0;
      log_overflow = 0;
      corrected_clear_edge = 0;
      corrected_event_edge = 0;
      uncorrectable_clear_edge = 0;
      uncorrectable_event_edge = 0;
      log_clear_edge = 0;
      log_event_edge = 0;
      log_event_entry = '0;
      control_edge = 0;
      log_enable_before = 1;
      next_corrected_edge = 0;
      next_take_edge = 0;
      next_log_edge = 0;
    endfunction

    // A clear and an event of one register at the same edge: the clear acts first
    // and the event is counted.
    function bit event_after_clear(longint unsigned event_edge, longint unsigned clear_edge);
      return event_edge >= clear_edge;
    endfunction

    // an event applied after a clear counts unless the clear took effect at a later edge
    function bit event_counts(longint unsigned event_edge, longint unsigned clear_edge);
      return event_edge == 0 || event_after_clear(event_edge, clear_edge);
    endfunction

    // a clear applied after an event keeps it when the event's edge is not earlier
    function bit event_survives(longint unsigned event_edge, longint unsigned clear_edge);
      return event_edge != 0 && clear_edge != 0 && event_after_clear(event_edge, clear_edge);
    endfunction

    // A log write uses CONTROL[0] from before a write of CONTROL that takes effect
    // at the same edge.
    function bit log_enable_at(longint unsigned log_edge);
      if (log_edge != 0 && log_edge <= control_edge)
        return log_enable_before;
      return log_enable;
    endfunction

    function void clear_set(int unsigned slice, int unsigned set);
      for (int way = 0; way < WAYS; way++) begin
        tags[slice][set][way] = '0;
        sharers[slice][set][way] = '0;
        states[slice][set][way] = STATE_INVALID;
        flips[slice][set][way] = '0;
      end
    endfunction

    // syndrome {p, s} that the decoder computes for a stored word with these flips
    function logic [6:0] syndrome(logic [63:0] flip_mask);
      logic [5:0] position = '0;
      logic       parity = 0;
      for (int i = 0; i < 64; i++) begin
        if (flip_mask[i]) begin
          parity ^= 1'b1;
          if (i < 63)
            position ^= positions[i][5:0];
        end
      end
      return {parity, position};
    endfunction

    // pseudo-LRU tree: node n has children 2n and 2n+1; bit 0 sends the victim left
    function int plru_victim(int unsigned slice, int unsigned set);
      int low = 0;
      int high = WAYS;
      int node = 1;
      while (high - low > 1) begin
        int middle = low + (high - low + 1) / 2;
        if (plru[slice][set][node] == 1'b0) begin
          high = middle;
          node = 2 * node;
        end
        else begin
          low = middle;
          node = 2 * node + 1;
        end
      end
      return low;
    endfunction

    function void plru_touch(int unsigned slice, int unsigned set, int way);
      int low = 0;
      int high = WAYS;
      int node = 1;
      while (high - low > 1) begin
        int middle = low + (high - low + 1) / 2;
        if (way < middle) begin
          plru[slice][set][node] = 1'b1;
          high = middle;
          node = 2 * node;
        end
        else begin
          plru[slice][set][node] = 1'b0;
          low = middle;
          node = 2 * node + 1;
        end
      end
    endfunction

    function int find_way(int unsigned slice, int unsigned set, logic [TAG_BITS-1:0] tag);
      for (int way = 0; way < WAYS; way++)
        if (states[slice][set][way] != STATE_INVALID && tags[slice][set][way] == tag)
          return way;
      return -1;
    endfunction

    function bit set_has_uncorrectable(int unsigned slice, int unsigned set);
      for (int way = 0; way < WAYS; way++)
        if (count_ones(flips[slice][set][way]) >= 2)
          return 1;
      return 0;
    endfunction

    // serve one lookup in the order the filter served it, and update the state
    function outcome_t lookup(int unsigned core, line_t line, logic [1:0] opcode);
      outcome_t result;
      int unsigned slice = line_slice(line);
      int unsigned set = line_set(line);
      logic [TAG_BITS-1:0] tag = line_tag(line);
      logic [CORES-1:0] requester = CORES'(1) << core;
      int way;
      bit writes;

      result = '{uncorrectable: 0, hit: 0, way: -1, snoop: CMD_SNOOP_NONE, snoop_mask: '0,
                 snoop_line: '0, complete_at_once: 1, grant_unique: 0, corrected: 0, victim: 0};
      if (set_has_uncorrectable(slice, set)) begin
        result.uncorrectable = 1;
        return result;
      end
      lookups++;

      // correct single-bit errors
      for (int w = 0; w < WAYS; w++) begin
        if (count_ones(flips[slice][set][w]) == 1) begin
          result.corrected = 1;
          if (writeback_enable)
            flips[slice][set][w] = '0;
        end
      end
      if (result.corrected) begin
        if (event_counts(next_corrected_edge, corrected_clear_edge) && corrected != 32'hFFFF_FFFF)
          corrected++;
        corrected_event_edge = next_corrected_edge;
        next_corrected_edge = 0;
      end

      way = find_way(slice, set, tag);
      result.hit = (way >= 0);
      writes = 1;

      if (opcode == REQ_READ_SHARED || opcode == REQ_READ_UNIQUE) begin
        if (result.hit) begin
          logic [CORES-1:0] others = sharers[slice][set][way] & ~requester;
          if (opcode == REQ_READ_SHARED) begin
            if (states[slice][set][way] == STATE_UNIQUE && others == '0) begin
              result.grant_unique = 1;
            end
            else if (states[slice][set][way] == STATE_UNIQUE) begin
              result.snoop = CMD_SNOOP_SHARE;
              result.snoop_mask = others;
              result.snoop_line = line;
              result.complete_at_once = 0;
              states[slice][set][way] = STATE_SHARED;
              sharers[slice][set][way] = others | requester;
            end
            else begin
              sharers[slice][set][way] |= requester;
            end
          end
          else begin
            if (others != '0) begin
              result.snoop = CMD_SNOOP_INVALIDATE;
              result.snoop_mask = others;
              result.snoop_line = line;
              result.complete_at_once = 0;
            end
            result.grant_unique = 1;
            states[slice][set][way] = STATE_UNIQUE;
            sharers[slice][set][way] = requester;
          end
        end
        else begin
          // allocate the lowest invalid way, else replace the victim
          for (int w = WAYS - 1; w >= 0; w--)
            if (states[slice][set][w] == STATE_INVALID)
              way = w;
          if (way < 0) begin
            way = plru_victim(slice, set);
            result.victim = 1;
            result.snoop = CMD_SNOOP_INVALIDATE;
            result.snoop_mask = sharers[slice][set][way];
            result.snoop_line = make_line(slice, set, tags[slice][set][way]);
          end
          result.grant_unique = (opcode == REQ_READ_UNIQUE);
          tags[slice][set][way] = tag;
          sharers[slice][set][way] = requester;
          states[slice][set][way] = (opcode == REQ_READ_UNIQUE) ? STATE_UNIQUE : STATE_SHARED;
        end
        plru_touch(slice, set, way);
      end
      else begin
        if (result.hit && (sharers[slice][set][way] & requester) != '0) begin
          sharers[slice][set][way] &= ~requester;
          if (sharers[slice][set][way] == '0)
            states[slice][set][way] = STATE_INVALID;
        end
        else begin
          writes = 0;
        end
      end
      result.way = way;

      // the written way gets a fresh code, and a waiting injection lands in it
      if (writes) begin
        flips[slice][set][way] = '0;
        if (inject_pending[slice]) begin
          flips[slice][set][way] = inject_flips[slice];
          inject_pending[slice] = 0;
        end
      end
      return result;
    endfunction

    // the sequencer takes an uncorrectable entry: log it and clear the set
    function logic [27:0] recover(int unsigned slice, int unsigned set);
      logic [27:0] entry = '0;
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (count_ones(flips[slice][set][way]) >= 2) begin
          logic [3:0] way_bits = way[3:0];
          logic [7:0] set_bits = set[7:0];
          logic [1:0] slice_bits = slice[1:0];
          entry = {7'b0, syndrome(flips[slice][set][way]), way_bits, set_bits, slice_bits};
        end
      end
      if (event_counts(next_take_edge, uncorrectable_clear_edge) && uncorrectable != 32'hFFFF_FFFF)
        uncorrectable++;
      uncorrectable_event_edge = next_take_edge;
      if (log_enable_at(next_log_edge)) begin
        if (event_counts(next_log_edge, log_clear_edge)) begin
          if (log_count < LOG_ENTRIES) begin
            log_entries[log_count] = entry;
            log_count++;
          end
          else begin
            log_overflow = 1;
          end
        end
        log_event_edge = next_log_edge;
        log_event_entry = entry;
      end
      next_take_edge = 0;
      next_log_edge = 0;
      recoveries++;
      clear_set(slice, set);
      return entry;
    endfunction

    // a write that takes effect at the given edge
    function void config_write(logic [5:0] number, logic [31:0] value, longint unsigned effect_edge = 0);
      case (number)
        REG_CONTROL: begin
          log_enable_before = log_enable;
          control_edge = effect_edge;
          log_enable = value[0];
          writeback_enable = value[1];
        end
        REG_INJECT: begin
          logic [63:0] mask = 64'h1 << value[7:2];
          if (value[14])
            mask ^= 64'h1 << value[13:8];
          inject_pending[value[1:0]] = 1;
          inject_flips[value[1:0]] = mask;
        end
        REG_CORRECTED: begin
          corrected = event_survives(corrected_event_edge, effect_edge) ? 32'd1 : 32'd0;
          corrected_clear_edge = effect_edge;
        end
        REG_UNCORRECTABLE: begin
          uncorrectable = event_survives(uncorrectable_event_edge, effect_edge) ? 32'd1 : 32'd0;
          uncorrectable_clear_edge = effect_edge;
        end
        REG_LOG_STATUS: begin
          log_count = 0;
          log_overflow = 0;
          if (event_survives(log_event_edge, effect_edge)) begin
            log_entries[0] = log_event_entry;
            log_count = 1;
          end
          log_clear_edge = effect_edge;
        end
        default: ;
      endcase
    endfunction

    function logic [31:0] config_value(logic [5:0] number, bit recovery_active);
      case (number)
        REG_CONTROL:       return {30'b0, writeback_enable, log_enable};
        REG_CORRECTED:     return corrected;
        REG_UNCORRECTABLE: return uncorrectable;
        REG_LOG_STATUS:    return {24'b0, log_overflow, 7'(log_count)};
        REG_STATUS:        return {30'b0, recovery_active, 1'b1};
        default:           return '0;
      endcase
    endfunction

    function logic [27:0] log_value(int unsigned index);
      if (index < log_count)
        return log_entries[index];
      return '0;
    endfunction
  endclass

endpackage
