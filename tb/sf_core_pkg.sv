// Catfish-SF core models for the testbench

package sf_core_pkg;
  import sf_pkg::*;
  import sf_ref_pkg::*;

  // line states held by a core
  localparam byte unsigned LINE_SHARED       = 1;
  localparam byte unsigned LINE_UNIQUE_CLEAN = 2;
  localparam byte unsigned LINE_UNIQUE_DIRTY = 3;

  typedef struct {
    logic [1:0]      opcode;
    longint unsigned accept_cycle;
  } request_t;

  // one response message waiting to be sent; messages of a group keep their order
  typedef struct {
    logic [63:0]     data;
    int unsigned     group;
    longint unsigned ready_cycle;
  } message_t;

  typedef struct {
    line_t           line;
    logic [1:0]      kind;
    bit              dirty;
  } snoop_record_t;

  class sf_core_model;
    int unsigned     index;
    sf_random        random;

    // private cache, and a list of its lines for random picks
    byte unsigned    cache [line_t];
    line_t           held [$];
    int unsigned     held_slot [line_t];

    // requests sent and not yet completed, per line in sending order
    request_t        outstanding [line_t][$];
    int unsigned     outstanding_count;
    int unsigned     outstanding_per_slice [SLICES];

    // snoops answered or still to answer, by identifier
    snoop_record_t   snoops [int unsigned];
    message_t        answers [$];
    int unsigned     next_group;
    int unsigned     set_invalidations_open;

    // answer policy
    int unsigned     answer_delay_min;
    int unsigned     answer_delay_max;
    bit              answer_in_order;
    int unsigned     dirty_percent;

    function new(int unsigned core_index, longint unsigned seed);
      index = core_index;
      random = new(seed * 64'd131 + core_index + 1);
      answer_delay_min = 0;
      answer_delay_max = 2;
      answer_in_order = 0;
      dirty_percent = 50;
      clear();
    endfunction

    // drop everything, as after a reset of the filter
    function void clear();
      cache.delete();
      held.delete();
      held_slot.delete();
      outstanding.delete();
      outstanding_count = 0;
      for (int slice = 0; slice < SLICES; slice++)
        outstanding_per_slice[slice] = 0;
      snoops.delete();
      answers.delete();
      next_group = 0;
      set_invalidations_open = 0;
    endfunction

    function byte unsigned state_of(line_t line);
      if (cache.exists(line))
        return cache[line];
      return 0;
    endfunction

    function bit holds(line_t line);
      return cache.exists(line);
    endfunction

    function bit holds_unique(line_t line);
      return cache.exists(line) && cache[line] >= LINE_UNIQUE_CLEAN;
    endfunction

    function void install(line_t line, byte unsigned state);
      if (!cache.exists(line)) begin
        held_slot[line] = held.size();
        held.push_back(line);
      end
      cache[line] = state;
    endfunction

    function void drop(line_t line);
      int unsigned slot;
      line_t moved;
      if (!cache.exists(line))
        return;
      slot = held_slot[line];
      moved = held[held.size() - 1];
      held[slot] = moved;
      held_slot[moved] = slot;
      void'(held.pop_back());
      held_slot.delete(line);
      cache.delete(line);
    endfunction

    // a core writes a unique line and makes it dirty
    function void write(line_t line);
      if (holds_unique(line))
        cache[line] = LINE_UNIQUE_DIRTY;
    endfunction

    function bit has_outstanding(line_t line);
      return outstanding.exists(line) && outstanding[line].size() != 0;
    endfunction

    // an eviction is only sent for a line held with nothing outstanding on it
    function bit may_evict(line_t line);
      return holds(line) && !has_outstanding(line);
    endfunction

    // a held line that may be evicted, or 0 when none is found after a few tries
    function bit pick_evictable(output line_t line);
      line = '0;
      if (held.size() == 0)
        return 0;
      for (int attempt = 0; attempt < 4; attempt++) begin
        line = held[random.below(held.size())];
        if (may_evict(line))
          return 1;
      end
      return 0;
    endfunction

    function bit pick_held(output line_t line);
      line = '0;
      if (held.size() == 0)
        return 0;
      line = held[random.below(held.size())];
      return 1;
    endfunction

    // the core presents a request; an eviction drops the line at once
    function void send(logic [1:0] opcode, line_t line);
      request_t entry;
      entry.opcode = opcode;
      entry.accept_cycle = 0;
      outstanding[line].push_back(entry);
      outstanding_count++;
      outstanding_per_slice[line_slice(line)]++;
      if (opcode == REQ_CLEAN_EVICT || opcode == REQ_DIRTY_EVICT)
        drop(line);
    endfunction

    function void accepted(line_t line, longint unsigned cycle);
      int unsigned last = outstanding[line].size() - 1;
      outstanding[line][last].accept_cycle = cycle;
    endfunction

    // a Complete must answer this core's oldest request to its line
    function string check_complete(line_t line, logic [1:0] opcode);
      if (!has_outstanding(line))
        return $sformatf("core %0d got a Complete for line %h with no request outstanding", index, line);
      if (outstanding[line][0].opcode != opcode)
        return $sformatf("core %0d got a Complete of opcode %0d for line %h, but its oldest request there is opcode %0d",
                         index, opcode, line, outstanding[line][0].opcode);
      return "";
    endfunction

    // a Complete arrives; returns an error text, or "" when it is legal
    function string complete(line_t line, logic [1:0] opcode, bit unique_grant, output longint unsigned accept_cycle);
      request_t head;
      accept_cycle = 0;
      if (!has_outstanding(line))
        return $sformatf("core %0d got a Complete for line %h with no request outstanding", index, line);
      head = outstanding[line][0];
      if (head.opcode != opcode)
        return $sformatf("core %0d got a Complete of opcode %0d for line %h, but its oldest request there is opcode %0d",
                         index, opcode, line, head.opcode);
      void'(outstanding[line].pop_front());
      if (outstanding[line].size() == 0)
        outstanding.delete(line);
      outstanding_count--;
      outstanding_per_slice[line_slice(line)]--;
      accept_cycle = head.accept_cycle;
      if (opcode == REQ_READ_SHARED || opcode == REQ_READ_UNIQUE) begin
        if (unique_grant) begin
          if (state_of(line) != LINE_UNIQUE_DIRTY)
            install(line, random.chance(dirty_percent) ? LINE_UNIQUE_DIRTY : LINE_UNIQUE_CLEAN);
        end
        else begin
          if (holds_unique(line))
            return $sformatf("core %0d holds line %h unique but got a shared Complete", index, line);
          install(line, LINE_SHARED);
        end
      end
      else if (unique_grant) begin
        return $sformatf("core %0d got a Complete of an eviction with the unique bit set, line %h", index, line);
      end
      return "";
    endfunction

    function void queue_answer(logic [63:0] data, int unsigned group, longint unsigned cycle);
      message_t message;
      message.data = data;
      message.group = group;
      message.ready_cycle = cycle + random.between(answer_delay_min, answer_delay_max);
      answers.push_back(message);
    endfunction

    // SnpInvalidate or SnpShare: change state now and queue the Ack
    function string snoop(logic [1:0] kind, line_t line, logic [6:0] identifier, longint unsigned cycle,
                          output bit dirty);
      logic [63:0] data;
      snoop_record_t record;
      dirty = (state_of(line) == LINE_UNIQUE_DIRTY);
      if (snoops.exists(int'(identifier)))
        return $sformatf("core %0d got snoop identifier %0d while an earlier snoop with it is unanswered",
                         index, identifier);
      if (kind == SNP_INVALIDATE)
        drop(line);
      else if (holds(line))
        cache[line] = LINE_SHARED;
      record.line = line;
      record.kind = kind;
      record.dirty = dirty;
      snoops[int'(identifier)] = record;

      // fill the fields an Ack leaves unread with random bits
      data = random.next();
      data[0] = RSP_ACK;
      data[2] = dirty;
      data[4:3] = 2'b00;
      data[54:48] = identifier;
      queue_answer(data, next_group, cycle);
      next_group++;
      return "";
    endfunction

    // SnpSetInvalidate: drop every line of the set and queue the SetLines
    function void set_invalidate(logic [9:0] slice_and_set, longint unsigned cycle);
      line_t dropped [$];
      logic [63:0] data;
      int unsigned group = next_group;
      next_group++;
      set_invalidations_open++;
      foreach (cache[line])
        if (line[9:0] == slice_and_set)
          dropped.push_back(line);
      if (dropped.size() == 0) begin
        data = random.next();
        data[0] = RSP_SET_LINE;
        data[3] = 1'b1;
        data[4] = 1'b0;
        queue_answer(data, group, cycle);
      end
      for (int i = 0; i < dropped.size(); i++) begin
        data = random.next();
        data[0] = RSP_SET_LINE;
        data[2] = (cache[dropped[i]] == LINE_UNIQUE_DIRTY);
        data[3] = (i == dropped.size() - 1);
        data[4] = 1'b1;
        data[47:6] = dropped[i];
        queue_answer(data, group, cycle);
      end
      foreach (dropped[i])
        drop(dropped[i]);
    endfunction

    // index of the next answer to send, or -1
    function int pick_answer(longint unsigned cycle);
      int candidates [$];
      bit seen [int unsigned];
      for (int i = 0; i < answers.size(); i++) begin
        if (seen.exists(answers[i].group))
          continue;
        seen[answers[i].group] = 1;
        if (answers[i].ready_cycle <= cycle) begin
          candidates.push_back(i);
          if (answer_in_order)
            break;
        end
        else if (answer_in_order) begin
          break;
        end
      end
      if (candidates.size() == 0)
        return -1;
      return candidates[random.below(candidates.size())];
    endfunction

    // an answer has been taken by the filter
    function void answer_sent(logic [63:0] data);
      if (data[0] == RSP_ACK)
        snoops.delete(int'(data[54:48]));
      else if (data[3])
        set_invalidations_open--;
    endfunction

    function bit idle();
      return outstanding_count == 0 && answers.size() == 0;
    endfunction
  endclass

endpackage
