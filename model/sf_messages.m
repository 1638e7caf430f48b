-- Catfish-SF message model

-- One slice with one set of one way, two lines that share it, and a home port
-- that may stall. The size is the smallest at which requests collide. It runs
-- with two cores of two outstanding requests each, and again with three cores
-- of one. Left out at this size: requests on other sets going ahead of a busy
-- one, credits that run out (one open transaction per set never spends more
-- than one of each), the second uncorrectable entry of a slice that replays,
-- and a second slice competing for the recovery sequencer. The pipeline model
-- covers the first three.

const
  CORES: 2;
  LINES: 2;
  SETS: 1;
  WAYS: 1;
  OUTSTANDING: 2;
  QUEUE_DEPTH: 2;
  COMMAND_CREDITS: 2;
  TRACKER_CREDITS: 2;
  HOME_DEPTH: 2;
  RESPONSE_DEPTH: 2;

  -- 0 is the design; 1 to 7 are the weakened variants of make model-faults
  FAULT: 0;

type
  core_t: scalarset(CORES);
  line_t: 0..LINES-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  slot_t: 0..TRACKER_CREDITS-1;
  command_index_t: 0..COMMAND_CREDITS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  request_index_t: 0..OUTSTANDING-1;

  opcode_t: enum { ReadShared, ReadUnique, CleanEvict, DirtyEvict };
  cache_t: enum { Invalid, Shared, UniqueClean, UniqueDirty };
  filter_state_t: enum { FilterShared, FilterUnique };
  snoop_t: enum { SnpInvalidate, SnpShare };
  response_kind_t: enum { Ack, SetLine };
  tracker_phase_t: enum { Collect, Notice, CompleteOwed, Release };

  request_t: record
    op: opcode_t;
    line: line_t;
    served: boolean;
  end;

  queue_entry_t: record
    core: core_t;
    op: opcode_t;
    line: line_t;
  end;

  entry_t: record
    valid: boolean;
    tag: line_t;
    state: filter_state_t;
    sharer: array[core_t] of boolean;
    corrupt: boolean;
  end;

  response_t: record
    kind: response_kind_t;
    slot: slot_t;
    dirty: boolean;
    line_valid: boolean;
    line: line_t;
    last: boolean;
  end;

  command_t: record
    set: set_t;
    epoch: boolean;
    snoop: snoop_t;
    snoop_line: line_t;
    snoop_left: array[core_t] of boolean;
    complete_left: boolean;
    requester: core_t;
    op: opcode_t;
    line: line_t;
    unique: boolean;
    has_slot: boolean;
    slot: slot_t;
  end;

  tracker_t: record
    valid: boolean;
    phase: tracker_phase_t;
    set: set_t;
    epoch: boolean;
    line: line_t;
    pending: array[core_t] of boolean;
    dirty: boolean;
    dirty_core: core_t;
    owe_complete: boolean;
    requester: core_t;
    op: opcode_t;
    unique: boolean;
    command_done: boolean;
  end;

  notice_t: record
    line: line_t;
    core: core_t;
    poison: boolean;
    from_recovery: boolean;
    slot: slot_t;
  end;

  recovery_t: record
    active: boolean;
    set: set_t;
    epoch: boolean;
    snoop_left: array[core_t] of boolean;
    last_left: array[core_t] of boolean;
    notices: 0..HOME_DEPTH;
  end;

  owed_t: record
    valid: boolean;
    core: core_t;
    poison: boolean;
  end;

  core_state_t: record
    cache: array[line_t] of cache_t;
    request: array[request_index_t] of request_t;
    requests: 0..OUTSTANDING;
    unsent: 0..OUTSTANDING;
    response: array[0..RESPONSE_DEPTH-1] of response_t;
    responses: 0..RESPONSE_DEPTH;
  end;

var
  core: array[core_t] of core_state_t;

  -- slice
  queue: array[queue_index_t] of queue_entry_t;
  queued: 0..QUEUE_DEPTH;
  way: array[set_t] of array[way_t] of entry_t;
  plru: array[set_t] of way_t;
  busy: array[set_t] of boolean;
  report_valid: boolean;
  report_set: set_t;
  command_credits: 0..COMMAND_CREDITS;
  slot_free: array[slot_t] of boolean;

  -- top
  command: array[command_index_t] of command_t;
  commands: 0..COMMAND_CREDITS;
  tracker: array[slot_t] of tracker_t;
  home: array[0..HOME_DEPTH-1] of notice_t;
  notices: 0..HOME_DEPTH;
  recovery: recovery_t;

  -- ghost state for the checks
  epoch: array[set_t] of boolean;
  owed: array[line_t] of owed_t;


-- address and table helpers

function set_of(x: line_t): set_t;
begin
  return x % SETS;
end;

function holds(c: core_t; x: line_t): boolean;
begin
  return core[c].cache[x] != Invalid;
end;

function unique_held(c: core_t; x: line_t): boolean;
begin
  return core[c].cache[x] = UniqueClean | core[c].cache[x] = UniqueDirty;
end;

function tracked(c: core_t; x: line_t): boolean;
begin
  return exists w: way_t do
    way[set_of(x)][w].valid & way[set_of(x)][w].tag = x & way[set_of(x)][w].sharer[c]
  end;
end;

function invalidate_on_way(c: core_t; x: line_t): boolean;
begin
  return exists k: command_index_t do
    k < commands & command[k].snoop_left[c] & command[k].snoop = SnpInvalidate
    & command[k].snoop_line = x
  end;
end;

function set_under_recovery(s: set_t): boolean;
begin
  return report_valid & report_set = s;
end;

function read_outstanding(c: core_t; x: line_t): boolean;
begin
  return exists i: request_index_t do
    i < core[c].requests & core[c].request[i].line = x
    & (core[c].request[i].op = ReadShared | core[c].request[i].op = ReadUnique)
  end;
end;

function lines_in_set(c: core_t; s: set_t): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for x: line_t do
    if set_of(x) = s & holds(c, x) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- a Complete of an earlier transaction on set s is still on its way to c
function complete_waiting(c: core_t; s: set_t; e: boolean): boolean;
begin
  return (exists k: command_index_t do
            k < commands & command[k].complete_left & command[k].requester = c
            & command[k].set = s & command[k].epoch != e
          end)
       | (exists t: slot_t do
            tracker[t].valid & tracker[t].owe_complete & tracker[t].phase != Release
            & tracker[t].requester = c & tracker[t].set = s & tracker[t].epoch != e
          end);
end;

function first_for_core(c: core_t; k: command_index_t): boolean;
begin
  return forall j: command_index_t do
    j >= k | (!command[j].complete_left | command[j].requester != c) & !command[j].snoop_left[c]
  end;
end;

function ready_entry(): 0..QUEUE_DEPTH;
begin
  for i: queue_index_t do
    if i < queued & !busy[set_of(queue[i].line)] then
      return i;
    endif;
  endfor;
  return QUEUE_DEPTH;
end;


-- core side

procedure send(c: core_t; op: opcode_t; x: line_t);
begin
  alias r: core[c].request[core[c].requests] do
    r.op := op;
    r.line := x;
    r.served := false;
  endalias;
  core[c].requests := core[c].requests + 1;
  core[c].unsent := core[c].unsent + 1;
end;

procedure respond(c: core_t; r: response_t);
begin
  assert core[c].responses < RESPONSE_DEPTH "response channel overflow";
  core[c].response[core[c].responses] := r;
  core[c].responses := core[c].responses + 1;
end;

procedure owe_data(c: core_t; x: line_t; poison: boolean);
begin
  if owed[x].valid then
    error "dirty data of one line owed twice";
  endif;
  owed[x].valid := true;
  owed[x].core := c;
  owed[x].poison := poison;
end;

procedure take_complete(c: core_t; op: opcode_t; x: line_t; unique: boolean);
var i: 0..OUTSTANDING;
begin
  -- match the oldest open request of c on x
  i := OUTSTANDING;
  for j: request_index_t do
    if i = OUTSTANDING & j < core[c].requests & core[c].request[j].line = x then
      i := j;
    endif;
  endfor;
  if i = OUTSTANDING then
    error "Complete without an open request";
  endif;
  if core[c].request[i].op != op then
    error "Complete out of request order";
  endif;
  if !core[c].request[i].served then
    error "Complete before the lookup";
  endif;
  if (op = ReadShared | op = ReadUnique) & owed[x].valid then
    error "Complete before its RecallNotice was accepted";
  endif;
  cover "read completes while another core's DirtyEvict is open"
    (op = ReadShared | op = ReadUnique)
    & exists d: core_t do exists j: request_index_t do
        d != c & j < core[d].requests & core[d].request[j].line = x
        & core[d].request[j].op = DirtyEvict
      end end;

  -- install or confirm the drop
  switch op
  case ReadShared:
    if core[c].cache[x] != Invalid then
      error "ReadShared completed on a held line";
    endif;
    core[c].cache[x] := unique ? UniqueClean : Shared;
  case ReadUnique:
    if unique_held(c, x) then
      error "ReadUnique completed on a unique line";
    endif;
    if !unique then
      error "ReadUnique completed shared";
    endif;
    core[c].cache[x] := UniqueClean;
  else
    if core[c].cache[x] != Invalid then
      error "eviction completed on a held line";
    endif;
  endswitch;

  -- retire the request
  for j: request_index_t do
    if j >= i & j + 1 < core[c].requests then
      core[c].request[j] := core[c].request[j + 1];
    endif;
  endfor;
  core[c].requests := core[c].requests - 1;
  undefine core[c].request[core[c].requests];
end;

procedure take_snoop(c: core_t; kind: snoop_t; x: line_t; t: slot_t; s: set_t; e: boolean);
var r: response_t;
begin
  if complete_waiting(c, s, e) then
    error "snoop overtook an earlier Complete on its set";
  endif;
  cover "eviction crossing a snoop"
    !holds(c, x) & exists i: request_index_t do
      i < core[c].requests & core[c].request[i].line = x
      & (core[c].request[i].op = CleanEvict | core[c].request[i].op = DirtyEvict)
    end;
  undefine r;
  r.kind := Ack;
  r.slot := t;
  r.dirty := core[c].cache[x] = UniqueDirty;
  cover "dirty Ack to SnpShare" r.dirty & kind = SnpShare;
  cover "dirty Ack to SnpInvalidate" r.dirty & kind = SnpInvalidate;
  if r.dirty then
    owe_data(c, x, false);
  endif;
  if kind = SnpInvalidate then
    core[c].cache[x] := Invalid;
  elsif unique_held(c, x) then
    core[c].cache[x] := Shared;
  endif;
  respond(c, r);
end;


-- slice and top actions

procedure release_set(s: set_t);
begin
  if !busy[s] then
    error "release of a free set";
  endif;
  for x: line_t do
    if set_of(x) = s & owed[x].valid then
      error "set released before its RecallNotice was accepted";
    endif;
  endfor;
  busy[s] := false;
end;

procedure push_notice(x: line_t; c: core_t; poison: boolean; from_recovery: boolean; t: slot_t);
begin
  assert notices < HOME_DEPTH "home queue overflow";
  alias n: home[notices] do
    n.line := x;
    n.core := c;
    n.poison := poison;
    n.from_recovery := from_recovery;
    if from_recovery then
      undefine n.slot;
    else
      n.slot := t;
    endif;
  endalias;
  notices := notices + 1;
end;

procedure try_release(t: slot_t);
begin
  alias e: tracker[t] do
    -- weakened: a back-invalidation releases before the requester takes its Complete
    if e.phase = Release & (e.command_done | FAULT = 7 & !e.owe_complete) then
      if FAULT != 2 | !e.owe_complete then
        release_set(e.set);
      endif;
      undefine e;
      e.valid := false;
      slot_free[t] := true;
    endif;
  endalias;
end;

procedure advance(t: slot_t);
begin
  alias e: tracker[t] do
    if e.owe_complete then
      e.phase := CompleteOwed;
      -- weakened: the set is released as the Complete is sent, not when taken
      if FAULT = 2 then
        release_set(e.set);
      endif;
    else
      e.phase := Release;
      try_release(t);
    endif;
  endalias;
end;

procedure finish_recovery();
var s: set_t;
begin
  s := recovery.set;
  for w: way_t do
    undefine way[s][w];
    way[s][w].valid := false;
    way[s][w].corrupt := false;
  endfor;
  for c: core_t do
    if lines_in_set(c, s) > 0 then
      error "a core holds a line of the set after its recovery clear";
    endif;
  endfor;
  release_set(s);
  report_valid := false;
  undefine report_set;
  undefine recovery;
  recovery.active := false;
end;

procedure try_finish_recovery();
begin
  if recovery.active & recovery.notices = 0
     & forall c: core_t do !recovery.snoop_left[c] & !recovery.last_left[c] end then
    finish_recovery();
  endif;
end;

procedure push_command(cmd: command_t);
begin
  assert commands < COMMAND_CREDITS "command buffer overflow";
  command[commands] := cmd;
  commands := commands + 1;
end;

procedure command_progress(k: command_index_t);
var done: boolean;
begin
  done := !command[k].complete_left & forall c: core_t do !command[k].snoop_left[c] end;
  if done then
    if !command[k].has_slot then
      release_set(command[k].set);
    elsif tracker[command[k].slot].valid & tracker[command[k].slot].epoch = command[k].epoch then
      tracker[command[k].slot].command_done := true;
      try_release(command[k].slot);
    endif;
    for j: command_index_t do
      if j >= k & j + 1 < commands then
        command[j] := command[j + 1];
      endif;
    endfor;
    commands := commands - 1;
    undefine command[commands];
    command_credits := command_credits + 1;
  endif;
end;

-- ghost check that the lookup serves the oldest open request of c on x
procedure serve(c: core_t; op: opcode_t; x: line_t);
var i: 0..OUTSTANDING;
begin
  i := OUTSTANDING;
  for j: request_index_t do
    if i = OUTSTANDING & j < core[c].requests & core[c].request[j].line = x
       & !core[c].request[j].served then
      i := j;
    endif;
  endfor;
  if i = OUTSTANDING | core[c].request[i].op != op then
    error "lookup out of request order";
  endif;
  core[c].request[i].served := true;
end;


-- lookup, atomic in this model

procedure lookup(i: queue_index_t);
var
  r: queue_entry_t;
  s: set_t;
  t: slot_t;
  hit: 0..WAYS;
  target: 0..WAYS;
  snooping: boolean;
  cmd: command_t;
begin
  r := queue[i];
  s := set_of(r.line);

  -- issue: busy bit and both credits
  epoch[s] := !epoch[s];
  busy[s] := true;
  command_credits := command_credits - 1;
  t := 0;
  for u: slot_t do
    if slot_free[u] & !slot_free[t] then
      t := u;
    endif;
  endfor;
  slot_free[t] := false;

  -- uncorrectable entry: no write, no command, request stays queued
  if exists w: way_t do way[s][w].corrupt end then
    cover "uncorrectable entry with a line held dirty"
      exists c: core_t do exists x: line_t do
        set_of(x) = s & core[c].cache[x] = UniqueDirty
      end end;
    if FAULT != 6 then
      command_credits := command_credits + 1;
      slot_free[t] := true;
    endif;
    if !report_valid then
      report_valid := true;
      report_set := s;
    else
      busy[s] := false;
    endif;
    return;
  endif;

  serve(r.core, r.op, r.line);
  for j: queue_index_t do
    if j >= i & j + 1 < queued then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];

  -- compare
  hit := WAYS;
  for w: way_t do
    if way[s][w].valid & way[s][w].tag = r.line then
      hit := w;
    endif;
  endfor;

  undefine cmd;
  cmd.set := s;
  cmd.epoch := epoch[s];
  cmd.requester := r.core;
  cmd.op := r.op;
  cmd.line := r.line;
  cmd.complete_left := true;
  cmd.unique := false;
  for c: core_t do
    cmd.snoop_left[c] := false;
  endfor;
  snooping := false;

  if r.op = CleanEvict | r.op = DirtyEvict then
    -- eviction: remove R where it is a sharer, otherwise unchanged
    if hit < WAYS then
      alias e: way[s][hit] do
        if e.sharer[r.core] then
          cover "eviction of one of two sharers"
            exists c: core_t do c != r.core & e.sharer[c] end;
          e.sharer[r.core] := false;
          if forall c: core_t do !e.sharer[c] end then
            undefine e;
            e.valid := false;
            e.corrupt := false;
          endif;
        else
          cover "eviction finds itself no longer a sharer" true;
          -- weakened: the entry is dropped on a tag hit alone
          if FAULT = 4 then
            undefine e;
            e.valid := false;
            e.corrupt := false;
          endif;
        endif;
      endalias;
    endif;

  elsif hit < WAYS then
    alias e: way[s][hit] do
      cover "ReadUnique upgrade with other sharers"
        r.op = ReadUnique & e.sharer[r.core]
        & exists c: core_t do c != r.core & e.sharer[c] end;
      if r.op = ReadShared then
        if e.state = FilterUnique & !e.sharer[r.core] then
          -- owner keeps a shared copy, Complete after its Ack
          snooping := true;
          cmd.snoop := SnpShare;
          cmd.snoop_line := r.line;
          for c: core_t do
            cmd.snoop_left[c] := e.sharer[c];
          endfor;
          cmd.complete_left := false;
          e.state := FilterShared;
        else
          cmd.unique := e.state = FilterUnique;
        endif;
        e.sharer[r.core] := true;
      else
        cmd.unique := true;
        for c: core_t do
          if c != r.core & e.sharer[c] then
            snooping := true;
            cmd.snoop_left[c] := true;
          endif;
        endfor;
        if snooping then
          cmd.snoop := SnpInvalidate;
          cmd.snoop_line := r.line;
          cmd.complete_left := false;
        endif;
        for c: core_t do
          e.sharer[c] := c = r.core;
        endfor;
        e.state := FilterUnique;
      endif;
    endalias;
    plru[s] := (hit + 1) % WAYS;

  else
    -- miss: lowest invalid way, or the PLRU victim with a back-invalidation
    target := WAYS;
    for w: way_t do
      if target = WAYS & !way[s][w].valid then
        target := w;
      endif;
    endfor;
    if target = WAYS then
      target := plru[s];
      cover "back-invalidation of a victim held by the requester"
        way[s][target].sharer[r.core];
      snooping := true;
      cmd.snoop := SnpInvalidate;
      cmd.snoop_line := way[s][target].tag;
      for c: core_t do
        cmd.snoop_left[c] := way[s][target].sharer[c];
      endfor;
    endif;
    cmd.unique := r.op = ReadUnique;
    alias e: way[s][target] do
      e.valid := true;
      e.tag := r.line;
      e.state := r.op = ReadUnique ? FilterUnique : FilterShared;
      for c: core_t do
        e.sharer[c] := c = r.core;
      endfor;
    endalias;
    plru[s] := (target + 1) % WAYS;
  endif;

  -- tracker slot kept only for a snoop
  if snooping then
    cmd.has_slot := true;
    cmd.slot := t;
    alias e: tracker[t] do
      e.valid := true;
      e.phase := Collect;
      e.set := s;
      e.epoch := epoch[s];
      e.line := cmd.snoop_line;
      for c: core_t do
        e.pending[c] := cmd.snoop_left[c];
      endfor;
      e.dirty := false;
      undefine e.dirty_core;
      e.owe_complete := !cmd.complete_left;
      e.requester := r.core;
      e.op := r.op;
      e.unique := cmd.unique;
      e.command_done := false;
    endalias;
  else
    slot_free[t] := true;
    undefine cmd.snoop;
    undefine cmd.snoop_line;
    cmd.has_slot := false;
  endif;
  push_command(cmd);
end;


startstate "reset"
begin
  for c: core_t do
    for x: line_t do
      core[c].cache[x] := Invalid;
    endfor;
    undefine core[c].request;
    core[c].requests := 0;
    core[c].unsent := 0;
    undefine core[c].response;
    core[c].responses := 0;
  endfor;

  undefine queue;
  queued := 0;
  for s: set_t do
    for w: way_t do
      undefine way[s][w];
      way[s][w].valid := false;
      way[s][w].corrupt := false;
    endfor;
    plru[s] := 0;
    busy[s] := false;
    epoch[s] := false;
  endfor;
  report_valid := false;
  undefine report_set;
  command_credits := COMMAND_CREDITS;
  for t: slot_t do
    slot_free[t] := true;
    undefine tracker[t];
    tracker[t].valid := false;
  endfor;

  undefine command;
  commands := 0;
  undefine home;
  notices := 0;
  undefine recovery;
  recovery.active := false;
  for x: line_t do
    undefine owed[x];
    owed[x].valid := false;
  endfor;
end;


-- cores

ruleset c: core_t; x: line_t do

  rule "core sends ReadShared"
    core[c].requests < OUTSTANDING & core[c].cache[x] = Invalid & !read_outstanding(c, x)
  ==>
  begin
    send(c, ReadShared, x);
  end;

  rule "core sends ReadUnique"
    core[c].requests < OUTSTANDING & !unique_held(c, x) & !read_outstanding(c, x)
  ==>
  begin
    send(c, ReadUnique, x);
  end;

  rule "core sends CleanEvict"
    core[c].requests < OUTSTANDING & holds(c, x) & core[c].cache[x] != UniqueDirty
    & !read_outstanding(c, x)
  ==>
  begin
    send(c, CleanEvict, x);
    core[c].cache[x] := Invalid;
  end;

  rule "core sends DirtyEvict"
    core[c].requests < OUTSTANDING & core[c].cache[x] = UniqueDirty & !read_outstanding(c, x)
  ==>
  begin
    send(c, DirtyEvict, x);
    core[c].cache[x] := Invalid;
  end;

  rule "core writes"
    core[c].cache[x] = UniqueClean
  ==>
  begin
    core[c].cache[x] := UniqueDirty;
  end;

endruleset;


ruleset c: core_t do

  rule "crossbar moves a request into the queue"
    core[c].unsent > 0 & queued < QUEUE_DEPTH
  ==>
  begin
    alias r: core[c].request[core[c].requests - core[c].unsent] do
      cover "read queued behind its own eviction"
        OUTSTANDING < 2
        | (r.op = ReadShared | r.op = ReadUnique)
          & core[c].requests - core[c].unsent > 0 & core[c].request[0].line = r.line;
      queue[queued].core := c;
      queue[queued].op := r.op;
      queue[queued].line := r.line;
    endalias;
    queued := queued + 1;
    core[c].unsent := core[c].unsent - 1;
  end;

  rule "core takes SnpSetInvalidate"
    recovery.active & recovery.snoop_left[c]
    & core[c].responses + (lines_in_set(c, recovery.set) = 0 ? 1 : lines_in_set(c, recovery.set))
      <= RESPONSE_DEPTH
  ==>
  var
    r: response_t;
    n: 0..LINES;
    s: set_t;
  begin
    s := recovery.set;
    if complete_waiting(c, s, recovery.epoch) then
      error "snoop overtook an earlier Complete on its set";
    endif;
    n := lines_in_set(c, s);
    cover "core without a line answers SnpSetInvalidate" n = 0;
    cover "dirty line dropped by a recovery"
      exists x: line_t do set_of(x) = s & core[c].cache[x] = UniqueDirty end;
    if n = 0 then
      -- weakened: a core that held nothing in the set stays silent
      if FAULT != 3 then
        undefine r;
        r.kind := SetLine;
        r.line_valid := false;
        r.dirty := false;
        r.last := true;
        respond(c, r);
      endif;
    else
      for x: line_t do
        if set_of(x) = s & holds(c, x) then
          undefine r;
          r.kind := SetLine;
          r.line_valid := true;
          r.line := x;
          r.dirty := core[c].cache[x] = UniqueDirty;
          n := n - 1;
          r.last := n = 0;
          if r.dirty then
            owe_data(c, x, true);
          endif;
          core[c].cache[x] := Invalid;
          respond(c, r);
        endif;
      endfor;
    endif;
    recovery.snoop_left[c] := false;
  end;

  rule "top takes a response"
    core[c].responses > 0
  ==>
  var r: response_t;
  begin
    r := core[c].response[0];
    for i: 0..RESPONSE_DEPTH-1 do
      if i + 1 < core[c].responses then
        core[c].response[i] := core[c].response[i + 1];
      endif;
    endfor;
    core[c].responses := core[c].responses - 1;
    undefine core[c].response[core[c].responses];

    if r.kind = Ack then
      alias e: tracker[r.slot] do
        if !e.valid | e.phase != Collect | !e.pending[c] then
          error "Ack that answers no snoop";
        endif;
        cover "dirty victim recalled" r.dirty & !e.owe_complete;
        -- covers a size cannot show are met trivially
        cover "first of two Acks"
          CORES < 3 | exists d: core_t do d != c & e.pending[d] end;
        e.pending[c] := false;
        if r.dirty then
          if e.dirty then
            error "two dirty Acks for one snoop";
          endif;
          e.dirty := true;
          e.dirty_core := c;
        endif;
        if forall d: core_t do !e.pending[d] end then
          if e.dirty then
            push_notice(e.line, e.dirty_core, false, false, r.slot);
            e.phase := Notice;
            -- weakened: Complete and release go on before the L2 accepts
            if FAULT = 1 then
              advance(r.slot);
            endif;
          else
            advance(r.slot);
          endif;
        endif;
      endalias;
    else
      if !recovery.active | recovery.snoop_left[c] | !recovery.last_left[c] then
        error "SetLine that answers no SnpSetInvalidate";
      endif;
      if r.line_valid then
        if set_of(r.line) != recovery.set then
          error "SetLine for a line outside the set";
        endif;
        if r.dirty & FAULT != 5 then
          push_notice(r.line, c, true, true, 0);
          recovery.notices := recovery.notices + 1;
        endif;
      elsif !r.last then
        error "SetLine without a line and without last";
      endif;
      if r.last then
        recovery.last_left[c] := false;
      endif;
      try_finish_recovery();
    endif;
  end;

endruleset;


-- fan-out to each core's snoop channel

ruleset c: core_t; k: command_index_t do

  rule "core takes a Complete from a slice command"
    k < commands & command[k].complete_left & command[k].requester = c & first_for_core(c, k)
  ==>
  begin
    take_complete(c, command[k].op, command[k].line, command[k].unique);
    command[k].complete_left := false;
    command_progress(k);
  end;

  rule "core takes a snoop from a slice command"
    k < commands & command[k].snoop_left[c] & first_for_core(c, k)
    & core[c].responses < RESPONSE_DEPTH
  ==>
  begin
    take_snoop(c, command[k].snoop, command[k].snoop_line, command[k].slot,
               command[k].set, command[k].epoch);
    command[k].snoop_left[c] := false;
    command_progress(k);
  end;

endruleset;

ruleset c: core_t; t: slot_t do

  rule "core takes a Complete from the tracker"
    tracker[t].valid & tracker[t].phase = CompleteOwed & tracker[t].requester = c
  ==>
  begin
    take_complete(c, tracker[t].op, tracker[t].line, tracker[t].unique);
    tracker[t].phase := Release;
    try_release(t);
  end;

endruleset;


-- slice

rule "slice issues a lookup"
  ready_entry() < QUEUE_DEPTH & command_credits > 0
  & exists t: slot_t do slot_free[t] end
==>
begin
  lookup(ready_entry());
end;

ruleset s: set_t; w: way_t do

  rule "entry becomes uncorrectable"
    !exists u: set_t do exists v: way_t do way[u][v].corrupt end end
  ==>
  begin
    way[s][w].corrupt := true;
  end;

endruleset;


-- home port and recovery

rule "L2 accepts a RecallNotice"
  notices > 0
==>
var n: notice_t;
begin
  n := home[0];
  for i: 0..HOME_DEPTH-1 do
    if i + 1 < notices then
      home[i] := home[i + 1];
    endif;
  endfor;
  notices := notices - 1;
  undefine home[notices];

  if !owed[n.line].valid | owed[n.line].core != n.core | owed[n.line].poison != n.poison then
    error "RecallNotice without dirty data";
  endif;
  undefine owed[n.line];
  owed[n.line].valid := false;

  cover "Complete held for an accepted RecallNotice"
    !n.from_recovery & tracker[n.slot].owe_complete;
  cover "release held for an accepted RecallNotice"
    !n.from_recovery & !tracker[n.slot].owe_complete;
  cover "poisoned RecallNotice accepted" n.from_recovery;
  if n.from_recovery then
    recovery.notices := recovery.notices - 1;
    try_finish_recovery();
  elsif FAULT != 1 then
    advance(n.slot);
  endif;
end;

rule "recovery takes the report"
  report_valid & !recovery.active
==>
begin
  recovery.active := true;
  recovery.set := report_set;
  recovery.epoch := epoch[report_set];
  for c: core_t do
    recovery.snoop_left[c] := true;
    recovery.last_left[c] := true;
  endfor;
  recovery.notices := 0;
end;


-- properties

invariant "single writer"
  forall x: line_t do forall c: core_t do
    unique_held(c, x) -> forall d: core_t do d = c | !holds(d, x) end
  end end;

invariant "inclusion"
  forall x: line_t do forall c: core_t do
    holds(c, x) -> tracked(c, x) | invalidate_on_way(c, x) | set_under_recovery(set_of(x))
  end end;

invariant "entry well formed"
  forall s: set_t do forall w: way_t do
    way[s][w].valid ->
      (exists c: core_t do way[s][w].sharer[c] end)
      & (way[s][w].state = FilterUnique ->
           forall c: core_t do forall d: core_t do
             c = d | !way[s][w].sharer[c] | !way[s][w].sharer[d]
           end end)
      & forall v: way_t do
          v = w | !way[s][v].valid | way[s][v].tag != way[s][w].tag
        end
  end end;

invariant "credits conserved"
  command_credits + commands = COMMAND_CREDITS
  & forall t: slot_t do slot_free[t] = !tracker[t].valid end;

liveness "quiescent"
  queued = 0 & commands = 0 & notices = 0 & !recovery.active & !report_valid
  & (forall s: set_t do !busy[s] end)
  & (forall t: slot_t do !tracker[t].valid end)
  & forall c: core_t do core[c].requests = 0 & core[c].responses = 0 end;
