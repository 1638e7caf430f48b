-- Catfish-SF slice pipeline model

-- One slice, cycle by cycle from the request queue to the SRAM write, with two
-- sets. Each set stands for one line address, and requests carry no core,
-- because the slice serves every request to a set in queue order whatever its
-- core. An entry keeps only its valid bit and its check state, and the compare
-- stage chooses the outcome freely within what the entries read allow (a hit
-- only in a valid way, a victim snoop only for a miss into a full set); the
-- outcomes themselves are checked in the message model. The top is reduced to
-- when it returns command credits, fan-out and tracker releases, tracker slots
-- and the recovery clear.
--
-- Overlapped lookups need two command and two tracker credits, and a credit
-- stall then needs a third set, so the model runs in four sizes: two ways with
-- overlap, one way with uncorrectable words and overlap, one way with single
-- credits and every kind of error, and two ways with single credits and
-- corrected words. Left out: a credit stall while lookups overlap, the sweep
-- after reset and BIST, the error log and counters, write-back disabled
-- (CONTROL[1] is 1) and the second slot phase.

const
  SETS: 2;
  WAYS: 2;
  QUEUE_DEPTH: 2;
  COMMAND_CREDITS: 2;
  TRACKER_CREDITS: 2;

  -- ways that may hold a correctable or an uncorrectable word at one time
  CORRECTABLE_WAYS: 0;
  UNCORRECTABLE_WAYS: 0;

  -- 0 is the design; 1 to 6 are the weakened variants of make model-faults
  FAULT: 0;

  -- edges a draining slice may go without progress
  STALL_LIMIT: 16;

  EVENTS: (SETS + 1) * (SETS + 1);
  OUTCOMES: 2 * WAYS + 1;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  slot_t: 0..TRACKER_CREDITS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  stage_t: 3..8;
  event_t: 0..EVENTS-1;
  outcome_t: 0..OUTCOMES-1;

  opcode_t: enum { Read, Evict };
  code_t: enum { Clean, Single, Double };
  inject_t: enum { NoInject, InjectSingle, InjectDouble };
  pending_t: enum { Idle, Delivering, SnoopDelivering, TrackerWait };
  stage_kind_t: enum { Lookup, SetClear };

  entry_t: record
    valid: boolean;
    code: code_t;
  end;

  request_t: record
    op: opcode_t;
    set: set_t;
    issued: boolean;
  end;

  stage_rec_t: record
    valid: boolean;
    kind: stage_kind_t;
    set: set_t;
    entry: queue_index_t;
    slot: slot_t;
    data: array[way_t] of entry_t;
    failed: boolean;
    corrected: array[way_t] of boolean;
    target: 0..WAYS;
    keep: boolean;
    snoop: boolean;
  end;

  set_message_t: record
    valid: boolean;
    set: set_t;
  end;

  slot_message_t: record
    valid: boolean;
    slot: slot_t;
  end;

var
  -- slice tables
  queue: array[queue_index_t] of request_t;
  queued: 0..QUEUE_DEPTH;
  busy: array[set_t] of boolean;
  plru: array[set_t] of way_t;
  sram: array[set_t] of array[way_t] of entry_t;
  command_credits: 0..COMMAND_CREDITS;
  slot_free: array[slot_t] of boolean;
  report: set_message_t;
  clear_pending: set_message_t;
  inject_pending: inject_t;
  stage: array[stage_t] of stage_rec_t;
  read_slot: boolean;

  -- slice input registers
  rel_fanout: set_message_t;
  rel_tracker: set_message_t;
  clr_in: set_message_t;
  credit_command_in: boolean;
  credit_tracker_in: slot_message_t;
  inject_in: inject_t;

  -- top, reduced to what it returns
  pending: array[set_t] of pending_t;
  pending_slot: array[set_t] of slot_t;
  sequencer: set_message_t;

  -- no new requests, and the top returns at once
  draining: boolean;
  stall: 0..STALL_LIMIT;


-- helpers

function in_flight(s: set_t): boolean;
begin
  return exists k: stage_t do
    stage[k].valid & stage[k].kind = Lookup & stage[k].set = s
  end;
end;

-- lookups past their read and not yet written, once the stages have moved
function unwritten(s: set_t): boolean;
begin
  return exists k: stage_t do
    k > 3 & stage[k].valid & stage[k].kind = Lookup & stage[k].set = s
  end;
end;

function ways_with(code: code_t): 0..SETS * WAYS;
var n: 0..SETS * WAYS;
begin
  n := 0;
  for s: set_t do
    for w: way_t do
      if sram[s][w].code = code then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

procedure clear_stage(k: stage_t);
begin
  undefine stage[k];
  stage[k].valid := false;
end;

procedure clear_message(var m: set_message_t);
begin
  undefine m;
  m.valid := false;
end;

procedure release(var m: set_message_t);
begin
  if m.valid then
    if !busy[m.set] then
      error "release of a free set";
    endif;
    busy[m.set] := false;
  endif;
  clear_message(m);
end;

procedure return_command_credit();
begin
  if command_credits = COMMAND_CREDITS then
    error "command credit returned twice";
  endif;
  command_credits := command_credits + 1;
end;

procedure return_slot(t: slot_t);
begin
  if slot_free[t] then
    error "tracker slot returned twice";
  endif;
  slot_free[t] := true;
end;

-- entries above position i move down one; pipeline positions follow
procedure retire(i: queue_index_t; var head: stage_rec_t);
begin
  for j: queue_index_t do
    if j >= i & j + 1 < queued then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];
  for k: stage_t do
    if stage[k].valid & stage[k].kind = Lookup & stage[k].entry > i then
      stage[k].entry := stage[k].entry - 1;
    endif;
  endfor;
  if head.valid & head.kind = Lookup & head.entry > i then
    head.entry := head.entry - 1;
  endif;
end;


-- issue: busy check, credits and the oldest ready entry
function pick(): 0..QUEUE_DEPTH;
var found: 0..QUEUE_DEPTH;
begin
  found := QUEUE_DEPTH;
  for i: queue_index_t do
    if i < queued & !queue[i].issued & (FAULT = 1 | !busy[queue[i].set]) then
      -- weakened: the youngest ready entry goes first
      if found = QUEUE_DEPTH | FAULT = 2 then
        found := i;
      endif;
    endif;
  endfor;
  return found;
end;

function can_issue(): boolean;
begin
  return pick() < QUEUE_DEPTH & command_credits > 0
         & exists t: slot_t do slot_free[t] end;
end;


-- compare: the outcome is free within what the read entries allow
function outcome_allowed(o: outcome_t): boolean;
begin
  if !stage[6].valid | stage[6].failed then
    return o = OUTCOMES - 1;
  endif;
  return o = OUTCOMES - 1 | stage[6].data[o / 2].valid;
end;

procedure compare(var r: stage_rec_t; op: opcode_t; o: outcome_t; victim: way_t);
begin
  r.snoop := false;
  r.keep := true;
  if o < OUTCOMES - 1 then
    -- hit: a snoop for a read, or the entry dropped by an eviction
    r.target := o / 2;
    if op = Read then
      r.snoop := o % 2 = 1;
    else
      r.keep := o % 2 = 0;
    endif;
  elsif op = Evict then
    -- a miss, or not a sharer: nothing to write
    r.target := WAYS;
  else
    -- miss: the lowest invalid way, or the PLRU victim with a back-invalidation
    r.target := WAYS;
    for w: way_t do
      if r.target = WAYS & !r.data[w].valid then
        r.target := w;
      endif;
    endfor;
    if r.target = WAYS then
      r.target := victim;
      r.snoop := true;
      cover "PLRU victim in the last way" victim = WAYS - 1;
    endif;
  endif;
end;


function drained(): boolean;
begin
  return queued = 0 & command_credits = COMMAND_CREDITS & !report.valid
    & !clear_pending.valid & !rel_fanout.valid & !rel_tracker.valid & !credit_command_in
    & !credit_tracker_in.valid & !clr_in.valid & !sequencer.valid
    & (forall t: slot_t do slot_free[t] end)
    & (forall k: stage_t do !stage[k].valid end)
    & forall s: set_t do !busy[s] & pending[s] = Idle end;
end;

-- the returns of a top that answers at once, lowest set first
function prompt_event(): event_t;
var
  fanout: 0..SETS;
  tracker: 0..SETS;
begin
  fanout := SETS;
  tracker := SETS;
  for s: set_t do
    if fanout = SETS & (pending[s] = Delivering | pending[s] = SnoopDelivering) then
      fanout := s;
    endif;
    if tracker = SETS & pending[s] = TrackerWait then
      tracker := s;
    endif;
  endfor;
  return tracker * (SETS + 1) + fanout;
end;

-- one clock edge, with the top's returns for this edge
function returns_allowed(event: event_t; sequencer_clear: boolean): boolean;
var
  fanout: 0..SETS;
  tracker: 0..SETS;
begin
  fanout := event % (SETS + 1);
  tracker := event / (SETS + 1);
  if draining then
    return event = prompt_event() & sequencer_clear = sequencer.valid;
  endif;
  return (fanout = SETS | pending[fanout] = Delivering | pending[fanout] = SnoopDelivering)
         & (tracker = SETS | pending[tracker] = TrackerWait)
         & (!sequencer_clear | sequencer.valid);
end;

procedure clock(event: event_t; sequencer_clear: boolean; outcome: outcome_t);
var
  head: stage_rec_t;
  old_plru: array[set_t] of way_t;
  wrote: boolean;
  i: 0..QUEUE_DEPTH;
  t: slot_t;
  s: set_t;
  fanout: 0..SETS;
  tracker: 0..SETS;
  progress: boolean;
begin
  old_plru := plru;
  progress := event != EVENTS - 1 | sequencer_clear;

  -- covers a size cannot show are met trivially
  cover "issue held for a command credit"
    COMMAND_CREDITS >= SETS
    | !read_slot & !clear_pending.valid & pick() < QUEUE_DEPTH & command_credits = 0;
  cover "issue held for a tracker slot"
    TRACKER_CREDITS >= SETS
    | !read_slot & !clear_pending.valid & pick() < QUEUE_DEPTH & command_credits > 0
      & forall t: slot_t do !slot_free[t] end;
  cover "recovery clear takes an issue slot from a ready request"
    UNCORRECTABLE_WAYS = 0 | !read_slot & clear_pending.valid & can_issue();
  cover "fan-out and tracker releases on one edge"
    TRACKER_CREDITS < 2 | rel_fanout.valid & rel_tracker.valid;
  cover "queue full" queued = QUEUE_DEPTH;
  cover "lookups on both sets in flight"
    COMMAND_CREDITS < 2 | TRACKER_CREDITS < 2
    | forall u: set_t do in_flight(u) end;
  cover "uncorrectable entry reported"
    UNCORRECTABLE_WAYS = 0 | stage[7].valid & stage[7].failed & !report.valid;
  cover "uncorrectable entry replays while a report waits"
    UNCORRECTABLE_WAYS < 2 | stage[7].valid & stage[7].failed & report.valid;
  cover "corrected way written with the update of another way"
    WAYS < 2 | CORRECTABLE_WAYS = 0
    | stage[8].valid & stage[8].target < WAYS
      & exists w: way_t do stage[8].corrected[w] & w != stage[8].target end;
  cover "injected word written"
    CORRECTABLE_WAYS + UNCORRECTABLE_WAYS = 0
    | stage[8].valid & stage[8].target < WAYS & inject_pending != NoInject;

  -- issue or clear into the address register, on the edge before a read slot
  undefine head;
  head.valid := false;
  if !read_slot then
    if clear_pending.valid & FAULT != 3 then
      head.valid := true;
      head.kind := SetClear;
      head.set := clear_pending.set;
      clear_message(clear_pending);
    elsif can_issue() then
      i := pick();
      cover "request waits on a busy set while a younger one issues"
        TRACKER_CREDITS < 2 | exists j: queue_index_t do j < i & !queue[j].issued end;
      t := 0;
      for u: slot_t do
        if slot_free[u] & !slot_free[t] then
          t := u;
        endif;
      endfor;
      head.valid := true;
      head.kind := Lookup;
      head.entry := i;
      head.set := queue[i].set;
      head.slot := t;
      queue[i].issued := true;
      command_credits := command_credits - 1;
      slot_free[t] := false;
    endif;
  endif;

  -- registered inputs take effect
  release(rel_fanout);
  release(rel_tracker);
  if credit_command_in then
    return_command_credit();
  endif;
  credit_command_in := false;
  if credit_tracker_in.valid then
    return_slot(credit_tracker_in.slot);
  endif;
  undefine credit_tracker_in;
  credit_tracker_in.valid := false;
  if clr_in.valid then
    clear_pending := clr_in;
  endif;
  clear_message(clr_in);
  if inject_in != NoInject then
    inject_pending := inject_in;
  endif;
  inject_in := NoInject;

  -- edge 9: one write of the updated way and every corrected way
  wrote := false;
  alias r: stage[8] do
    if r.valid then
      if r.target < WAYS then
        wrote := true;
        sram[r.set][r.target].valid := r.keep;
        sram[r.set][r.target].code := Clean;
        switch inject_pending
        case InjectSingle:
          sram[r.set][r.target].code := Single;
          inject_pending := NoInject;
        case InjectDouble:
          sram[r.set][r.target].code := Double;
          inject_pending := NoInject;
        endswitch;
      endif;
      for w: way_t do
        if r.corrected[w] & w != r.target then
          wrote := true;
          sram[r.set][w].code := Clean;
        endif;
      endfor;
      if wrote & read_slot then
        error "lookup write outside a write slot";
      endif;
      retire(r.entry, head);
      progress := true;
      clear_stage(8);
    endif;
  endalias;

  -- weakened: the clear takes the next write slot instead of an issue slot
  if FAULT = 3 & !read_slot & clear_pending.valid then
    if wrote then
      error "two SRAM writes on one edge";
    endif;
    for w: way_t do
      sram[clear_pending.set][w].valid := false;
      sram[clear_pending.set][w].code := Clean;
    endfor;
    busy[clear_pending.set] := false;
    clear_message(report);
    clear_message(clear_pending);
  endif;

  -- edge 8: PLRU update and the command, or the error report
  alias r: stage[7] do
    if r.valid then
      s := r.set;
      if r.failed then
        -- no write and no command; the request replays
        if FAULT != 4 then
          return_command_credit();
          return_slot(r.slot);
        endif;
        queue[r.entry].issued := false;
        if !report.valid then
          report.valid := true;
          report.set := s;
          sequencer := report;
        elsif FAULT != 5 then
          busy[s] := false;
        endif;
        clear_stage(7);
      else
        -- requests to one set commit in queue order
        for j: queue_index_t do
          if j < r.entry & queue[j].set = s then
            error "lookup committed ahead of an older request to its set";
          endif;
        endfor;
        if queue[r.entry].op = Read then
          plru[s] := (r.target + 1) % WAYS;
        endif;

        -- the command leaves by the pin; only a snoop keeps its tracker slot
        if pending[s] != Idle then
          error "command on a set whose earlier transaction is open";
        endif;
        if r.snoop then
          pending[s] := SnoopDelivering;
          pending_slot[s] := r.slot;
        else
          pending[s] := Delivering;
          return_slot(r.slot);
        endif;
        -- weakened: the set is released as its command leaves
        if FAULT = 6 then
          busy[s] := false;
        endif;
        stage[8] := r;
        clear_stage(7);
      endif;
    endif;
  endalias;

  -- edge 7: compare, with the PLRU state from before this edge
  alias r: stage[6] do
    if r.valid then
      if stage[8].valid & stage[8].set = r.set then
        error "PLRU read while its update is pending";
      endif;
      if !r.failed then
        compare(r, queue[r.entry].op, outcome, old_plru[r.set]);
      endif;
      undefine r.data;
      stage[7] := r;
      clear_stage(6);
    endif;
  endalias;

  -- edge 6: SEC-DED decode of every way
  alias r: stage[5] do
    if r.valid then
      r.failed := false;
      for w: way_t do
        r.corrected[w] := r.data[w].code = Single;
        if r.data[w].code = Double then
          r.failed := true;
        endif;
        r.data[w].code := Clean;
      endfor;
      stage[6] := r;
      clear_stage(5);
    endif;
  endalias;

  -- edge 5: read-data register
  if stage[4].valid then
    stage[5] := stage[4];
    clear_stage(4);
  endif;

  -- edge 4: SRAM read, or the recovery clear written in the read slot
  alias r: stage[3] do
    if r.valid then
      if !read_slot then
        error "SRAM access outside a read slot";
      endif;
      if wrote then
        error "SRAM read and write on one edge";
      endif;
      if unwritten(r.set) then
        error "set read or cleared with an earlier lookup unwritten";
      endif;
      if r.kind = Lookup then
        r.data := sram[r.set];
        stage[4] := r;
      else
        for w: way_t do
          sram[r.set][w].valid := false;
          sram[r.set][w].code := Clean;
        endfor;
        busy[r.set] := false;
        clear_message(report);
        progress := true;
      endif;
      clear_stage(3);
    endif;
  endalias;

  -- edge 3: address register
  if head.valid then
    if head.kind = Lookup then
      if busy[head.set] & FAULT != 1 then
        error "issue on a busy set";
      endif;
      busy[head.set] := true;
    endif;
    stage[3] := head;
  endif;

  -- the top's returns, registered at the slice pins at this edge
  fanout := event % (SETS + 1);
  tracker := event / (SETS + 1);
  if fanout < SETS then
    credit_command_in := true;
    if pending[fanout] = Delivering then
      rel_fanout.valid := true;
      rel_fanout.set := fanout;
      pending[fanout] := Idle;
    else
      pending[fanout] := TrackerWait;
    endif;
  endif;
  if tracker < SETS then
    rel_tracker.valid := true;
    rel_tracker.set := tracker;
    credit_tracker_in.valid := true;
    credit_tracker_in.slot := pending_slot[tracker];
    pending[tracker] := Idle;
    undefine pending_slot[tracker];
  endif;
  if sequencer_clear then
    clr_in := sequencer;
    clear_message(sequencer);
  endif;

  read_slot := !read_slot;

  -- count the edges a draining slice makes no progress
  if draining then
    if progress | drained() then
      stall := 0;
    elsif stall = STALL_LIMIT then
      error "no progress while draining";
    else
      stall := stall + 1;
    endif;
  endif;
end;

-- a request reaches its queue entry at the edge
procedure arrive(op: opcode_t; s: set_t);
begin
  alias q: queue[queued] do
    q.op := op;
    q.set := s;
    q.issued := false;
  endalias;
  queued := queued + 1;
end;


startstate "reset"
begin
  undefine queue;
  queued := 0;
  for s: set_t do
    busy[s] := false;
    plru[s] := 0;
    for w: way_t do
      sram[s][w].valid := false;
      sram[s][w].code := Clean;
    endfor;
    pending[s] := Idle;
    undefine pending_slot[s];
  endfor;
  command_credits := COMMAND_CREDITS;
  for t: slot_t do
    slot_free[t] := true;
  endfor;
  clear_message(report);
  clear_message(clear_pending);
  inject_pending := NoInject;
  for k: stage_t do
    clear_stage(k);
  endfor;
  read_slot := false;

  clear_message(rel_fanout);
  clear_message(rel_tracker);
  clear_message(clr_in);
  credit_command_in := false;
  undefine credit_tracker_in;
  credit_tracker_in.valid := false;
  inject_in := NoInject;
  clear_message(sequencer);
  draining := false;
  stall := 0;
end;


ruleset event: event_t; sequencer_clear: boolean; outcome: outcome_t do

  rule "clock edge"
    returns_allowed(event, sequencer_clear) & outcome_allowed(outcome)
  ==>
  begin
    clock(event, sequencer_clear, outcome);
  end;

  ruleset op: opcode_t; s: set_t do
    rule "clock edge with a request"
      !draining & queued < QUEUE_DEPTH & returns_allowed(event, sequencer_clear) & outcome_allowed(outcome)
    ==>
    begin
      clock(event, sequencer_clear, outcome);
      arrive(op, s);
    end;
  endruleset;

endruleset;

rule "requests stop and the top answers at once"
  !draining
==>
begin
  draining := true;
end;

-- a configuration write of INJECT reaches the slice at the next edge
ruleset kind: inject_t do
  rule "error injection"
    !draining & inject_in = NoInject & inject_pending = NoInject
    & (kind = InjectSingle & ways_with(Single) < CORRECTABLE_WAYS
       | kind = InjectDouble & ways_with(Double) < UNCORRECTABLE_WAYS)
  ==>
  begin
    inject_in := kind;
  end;
endruleset;


-- properties

invariant "busy set has an owner"
  forall s: set_t do
    busy[s] ->
      in_flight(s) | pending[s] != Idle
      | rel_fanout.valid & rel_fanout.set = s | rel_tracker.valid & rel_tracker.set = s
      | report.valid & report.set = s
  end;

invariant "open transaction keeps its set busy"
  forall s: set_t do
    in_flight(s) | pending[s] != Idle -> busy[s]
  end;
