-- Lajes-ILS slice pipeline with an abstract miss unit

-- The rule "slice clock" is one cycle of the slice. Every other rule is the
-- miss unit, the ports, the return path or software, and runs between slice
-- cycles with any delay. One set is modelled, and the stages after the data
-- read are left out, so a result leaves the slice in its data stage.

const
  TOKENS: 3;
  RECORDS: 3;
  WAYS: 2;
  ENTRIES: 2;
  PARKED_SLOTS: 2;
  MISS_DEPTH: 2;
  REPLAY_DEPTH: 1;
  RETURN_CREDITS: 2;

  -- Seeded faults, set only in copies under build
  FAULT_NO_FILL_COMPARE: false;
  FAULT_DATA_WITH_TAG: false;
  FAULT_EARLY_INVALIDATE: false;
  FAULT_NO_MISS_CREDIT: false;
  FAULT_LOST_PUSH: false;

type
  Token: scalarset(TOKENS);
  RecordIndex: scalarset(RECORDS);
  Way: scalarset(WAYS);
  Entry: scalarset(ENTRIES);

  TokenState: enum { IDLE, QUEUED, IN_LOOKUP, MISSED, PARKED, WALKING, IN_REPLAY_SLOT, IN_REPLAY, LOST };
  TokenInfo: record
    state: TokenState;
    rec: RecordIndex;
    entry: Entry;
  end;

  OpKind: enum { NONE, LOOKUP, REPLAY, FILL };
  Stage: record
    kind: OpKind;
    token: Token;
    entry: Entry;
    rec: RecordIndex;
    way: Way;
  end;

  FillRegister: record
    valid: boolean;
    issued: boolean;
    entry: Entry;
    rec: RecordIndex;
  end;

  EntryState: enum { FREE, WAIT_FILL, BUFFERED, FILLING, REPLAYING };
  EntryInfo: record
    state: EntryState;
    rec: RecordIndex;
    in_flight: 0..TOKENS;
    passes: 0..TOKENS;
  end;

var
  -- requests
  token: array[Token] of TokenInfo;

  -- slice tables
  tag: array[Way] of RecordIndex;
  valid: array[Way] of boolean;
  pinned: array[Way] of boolean;
  owner: array[Way] of Entry;
  data: array[Way] of RecordIndex;

  -- slice queue, replay register and fill register
  queue: array[0..TOKENS-1] of Token;
  queue_count: 0..TOKENS;
  replay_slot: Token;
  fill_register: FillRegister;
  release_slot: Entry;

  -- slice stages
  stage_t: Stage;
  stage_c: Stage;
  stage_d: Stage;

  -- slice credits
  miss_credits: 0..MISS_DEPTH;
  return_credits: 0..RETURN_CREDITS;

  -- wires and return path
  miss_credit_wire: 0..MISS_DEPTH;
  fill_credit_wire: 0..1;
  replay_credit_wire: 0..REPLAY_DEPTH;
  results_held: 0..RETURN_CREDITS;

  -- miss unit
  miss_buffer: array[0..MISS_DEPTH-1] of Token;
  miss_count: 0..MISS_DEPTH;
  entry: array[Entry] of EntryInfo;
  fill_credits: 0..1;
  replay_credits: 0..REPLAY_DEPTH;

  -- invalidate drain
  hold: boolean;

-- Helpers

function parked_used(): 0..TOKENS;
var n: 0..TOKENS;
begin
  n := 0;
  for t: Token do
    if token[t].state = PARKED | token[t].state = WALKING | token[t].state = LOST then
      n := n + 1;
    end;
  end;
  return n;
end;

function tokens_of(e: Entry; s: TokenState): 0..TOKENS;
var n: 0..TOKENS;
begin
  n := 0;
  for t: Token do
    if token[t].state = s then
      if token[t].entry = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function is_open(e: Entry): boolean;
begin
  return entry[e].state != FREE;
end;

function stage_count(k: OpKind): 0..3;
var n: 0..3;
begin
  n := 0;
  if stage_t.kind = k then n := n + 1; end;
  if stage_c.kind = k then n := n + 1; end;
  if stage_d.kind = k then n := n + 1; end;
  return n;
end;

function lookups_before_compare(): 0..2;
var n: 0..2;
begin
  n := 0;
  if stage_t.kind = LOOKUP then n := n + 1; end;
  if stage_c.kind = LOOKUP then n := n + 1; end;
  return n;
end;

function pipeline_empty(): boolean;
begin
  return stage_t.kind = NONE & stage_c.kind = NONE & stage_d.kind = NONE;
end;

function hit_exists(r: RecordIndex): boolean;
begin
  return exists w: Way do valid[w] & tag[w] = r end;
end;

function unpinned_exists(): boolean;
begin
  return exists w: Way do !pinned[w] end;
end;

-- A fill issues only while some way is unpinned, judged before this cycle's release
function fill_issues(): boolean;
begin
  return fill_register.valid & !fill_register.issued & unpinned_exists();
end;

procedure clear_stage(var s: Stage);
begin
  s.kind := NONE;
  undefine s.token;
  undefine s.entry;
  undefine s.rec;
  undefine s.way;
end;

-- The fill's tag slot writes the chosen way and clears its valid bit
procedure write_tag(w: Way; r: RecordIndex);
begin
  if pinned[w] then
    error "fill overwrites a pinned line";
  end;
  tag[w] := r;
  valid[w] := false;
end;

-- The way kept by the fill becomes valid and pinned after the compare of that cycle
procedure install_line(w: Way; e: Entry; r: RecordIndex);
begin
  if pinned[w] then
    error "fill overwrites a pinned line";
  end;
  if tag[w] != r then
    error "fill keeps a way that holds another record";
  end;
  valid[w] := true;
  pinned[w] := true;
  owner[w] := e;
end;

procedure free_fill_register();
begin
  fill_register.valid := false;
  undefine fill_register.issued;
  undefine fill_register.entry;
  undefine fill_register.rec;
  fill_credit_wire := fill_credit_wire + 1;
end;

-- A refused miss stalls the whole slice, as in the design without miss credits
function stalled(): boolean;
begin
  return FAULT_NO_MISS_CREDIT & stage_c.kind = LOOKUP & miss_count = MISS_DEPTH &
         !hit_exists(token[stage_c.token].rec);
end;

startstate
begin
  for t: Token do
    token[t].state := IDLE;
    undefine token[t].rec;
    undefine token[t].entry;
  end;

  for w: Way do
    undefine tag[w];
    valid[w] := false;
    pinned[w] := false;
    undefine owner[w];
    undefine data[w];
  end;

  undefine queue;
  queue_count := 0;
  undefine replay_slot;
  fill_register.valid := false;
  undefine fill_register.issued;
  undefine fill_register.entry;
  undefine fill_register.rec;
  undefine release_slot;

  clear_stage(stage_t);
  clear_stage(stage_c);
  clear_stage(stage_d);

  miss_credits := MISS_DEPTH;
  return_credits := RETURN_CREDITS;
  miss_credit_wire := 0;
  fill_credit_wire := 0;
  replay_credit_wire := 0;
  results_held := 0;

  undefine miss_buffer;
  miss_count := 0;
  for e: Entry do
    entry[e].state := FREE;
    undefine entry[e].rec;
    entry[e].in_flight := 0;
    entry[e].passes := 0;
  end;
  fill_credits := 1;
  replay_credits := REPLAY_DEPTH;
  hold := false;
end;

-- One slice cycle; the victim is the way that a fill issued in this cycle will write

ruleset victim: Way do
  rule "slice clock"
    !stalled() &
    (!fill_issues() | !pinned[victim])
  ==>
  var next: Stage;
  var t: Token;
  var e: Entry;
  var found: boolean;
  var fill_go: boolean;
  begin
    fill_go := fill_issues();

    -- Data stage
    if stage_d.kind = LOOKUP | stage_d.kind = REPLAY then
      t := stage_d.token;
      if data[stage_d.way] != token[t].rec then
        error "result carries another record";
      end;
      token[t].state := IDLE;
      undefine token[t].rec;
      undefine token[t].entry;
      results_held := results_held + 1;
    elsif stage_d.kind = FILL then
      data[stage_d.way] := stage_d.rec;
    end;

    -- Tag compare stage
    if stage_c.kind = LOOKUP then
      t := stage_c.token;
      found := false;
      for w: Way do
        if valid[w] & !found then
          if tag[w] = token[t].rec then
            found := true;
            stage_c.way := w;
          end;
        end;
      end;
      if found then
        if !FAULT_NO_MISS_CREDIT then
          miss_credits := miss_credits + 1;
        end;
      else
        if miss_count = MISS_DEPTH then
          error "miss refused";
        end;
        token[t].state := MISSED;
        miss_buffer[miss_count] := t;
        miss_count := miss_count + 1;
        return_credits := return_credits + 1;
        clear_stage(stage_c);
      end;
    elsif stage_c.kind = REPLAY then
      t := stage_c.token;
      e := token[t].entry;
      found := false;
      for w: Way do
        if valid[w] then
          if tag[w] = token[t].rec then
            if !pinned[w] then
              error "replay reads a line that is not pinned";
            elsif owner[w] != e then
              error "replay reads a line pinned by another entry";
            end;
            found := true;
            stage_c.way := w;
          end;
        end;
      end;
      if !found then
        error "replay missed";
      end;
      entry[e].passes := entry[e].passes + 1;
    elsif stage_c.kind = FILL then
      -- Keep a valid way that already holds the record, else the way written
      if !FAULT_NO_FILL_COMPARE then
        for w: Way do
          if valid[w] then
            if tag[w] = stage_c.rec then
              stage_c.way := w;
            end;
          end;
        end;
      end;
    end;

    -- Install the line that the fill's compare kept a cycle ago, after this
    -- cycle's compare, and free the fill register
    if stage_d.kind = FILL then
      install_line(stage_d.way, stage_d.entry, stage_d.rec);
      free_fill_register();
    end;

    -- Tag stage
    if stage_t.kind = FILL then
      write_tag(stage_t.way, stage_t.rec);
      if FAULT_DATA_WITH_TAG then
        data[stage_t.way] := stage_t.rec;
      end;
    end;

    -- Release
    if !isundefined(release_slot) then
      found := false;
      for w: Way do
        if pinned[w] then
          if owner[w] = release_slot then
            found := true;
            pinned[w] := false;
            undefine owner[w];
          end;
        end;
      end;
      if !found then
        error "release names no pinned line";
      end;
      undefine release_slot;
    end;

    -- Issue into the tag stage
    clear_stage(next);
    if fill_go then
      next.kind := FILL;
      next.entry := fill_register.entry;
      next.rec := fill_register.rec;
      next.way := victim;
      fill_register.issued := true;
    elsif !isundefined(replay_slot) & return_credits > 0 then
      next.kind := REPLAY;
      next.token := replay_slot;
      token[replay_slot].state := IN_REPLAY;
      undefine replay_slot;
      return_credits := return_credits - 1;
      replay_credit_wire := replay_credit_wire + 1;
    elsif queue_count > 0 & !hold & return_credits > 0 &
          (miss_credits > 0 | FAULT_NO_MISS_CREDIT) then
      next.kind := LOOKUP;
      next.token := queue[0];
      token[queue[0]].state := IN_LOOKUP;
      for i := 0 to TOKENS - 2 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
      return_credits := return_credits - 1;
      if !FAULT_NO_MISS_CREDIT then
        miss_credits := miss_credits - 1;
      end;
    end;

    -- Shift
    stage_d := stage_c;
    stage_c := stage_t;
    stage_t := next;
  end;
end;

-- Ports and return path

ruleset t: Token; r: RecordIndex do
  rule "port accepts a request"
    token[t].state = IDLE
  ==>
  begin
    token[t].state := QUEUED;
    token[t].rec := r;
    queue[queue_count] := t;
    queue_count := queue_count + 1;
  end;
end;

rule "return buffer drains a result"
  results_held > 0
==>
begin
  results_held := results_held - 1;
  return_credits := return_credits + 1;
end;

rule "slice takes a miss credit"
  miss_credit_wire > 0
==>
begin
  miss_credit_wire := miss_credit_wire - 1;
  miss_credits := miss_credits + 1;
end;

-- Miss unit

ruleset e: Entry do
  rule "miss unit takes a miss"
    miss_count > 0 & parked_used() < PARKED_SLOTS &
    ((is_open(e) & entry[e].rec = token[miss_buffer[0]].rec) |
     (!is_open(e) &
      !exists f: Entry do is_open(f) & entry[f].rec = token[miss_buffer[0]].rec end))
  ==>
  var t: Token;
  var i: 0..MISS_DEPTH;
  begin
    t := miss_buffer[0];
    if !is_open(e) then
      entry[e].state := WAIT_FILL;
      entry[e].rec := token[t].rec;
    end;
    -- A push during a walk that starts at the old head is never visited
    if FAULT_LOST_PUSH & entry[e].state = REPLAYING & tokens_of(e, WALKING) > 0 then
      token[t].state := LOST;
    else
      token[t].state := PARKED;
    end;
    token[t].entry := e;

    i := 0;
    while i + 1 < miss_count do
      miss_buffer[i] := miss_buffer[i + 1];
      i := i + 1;
    end;
    undefine miss_buffer[miss_count - 1];
    miss_count := miss_count - 1;
    if !FAULT_NO_MISS_CREDIT then
      miss_credit_wire := miss_credit_wire + 1;
    end;
  end;

  rule "fill response reaches the fill buffer"
    entry[e].state = WAIT_FILL
  ==>
  begin
    entry[e].state := BUFFERED;
  end;

  rule "miss unit sends a fill to the slice"
    entry[e].state = BUFFERED & fill_credits > 0
  ==>
  begin
    if fill_register.valid then
      error "fill arrives while the fill register is full";
    end;
    fill_credits := fill_credits - 1;
    fill_register.valid := true;
    fill_register.issued := false;
    fill_register.entry := e;
    fill_register.rec := entry[e].rec;
    entry[e].state := FILLING;
  end;

  -- Detach the whole list, so that a request parked during the walk waits for the next walk
  rule "miss unit starts a walk"
    entry[e].state = REPLAYING & tokens_of(e, WALKING) = 0 & tokens_of(e, PARKED) > 0
  ==>
  begin
    for t: Token do
      if token[t].state = PARKED then
        if token[t].entry = e then
          token[t].state := WALKING;
        end;
      end;
    end;
  end;

  rule "miss unit takes a replay pass"
    entry[e].passes > 0
  ==>
  begin
    if entry[e].in_flight = 0 then
      error "replay pass for an entry with no replay in flight";
    end;
    entry[e].passes := entry[e].passes - 1;
    entry[e].in_flight := entry[e].in_flight - 1;
  end;

  rule "miss unit closes an entry"
    entry[e].state = REPLAYING & tokens_of(e, WALKING) = 0 & tokens_of(e, PARKED) = 0 &
    entry[e].in_flight = 0 & entry[e].passes = 0 & isundefined(release_slot)
  ==>
  begin
    release_slot := e;
    entry[e].state := FREE;
    undefine entry[e].rec;
  end;
end;

ruleset t: Token do
  rule "miss unit sends a replay"
    token[t].state = WALKING & replay_credits > 0
  ==>
  begin
    if !isundefined(replay_slot) then
      error "replay arrives while the replay register is full";
    end;
    replay_credits := replay_credits - 1;
    replay_slot := t;
    token[t].state := IN_REPLAY_SLOT;
    entry[token[t].entry].in_flight := entry[token[t].entry].in_flight + 1;
  end;
end;

rule "miss unit takes a fill credit"
  fill_credit_wire > 0
==>
var found: boolean;
begin
  found := false;
  for e: Entry do
    if entry[e].state = FILLING then
      found := true;
      entry[e].state := REPLAYING;
    end;
  end;
  if !found then
    error "fill credit with no fill in the slice";
  end;
  fill_credit_wire := 0;
  fill_credits := fill_credits + 1;
end;

rule "miss unit takes a replay credit"
  replay_credit_wire > 0
==>
begin
  replay_credit_wire := replay_credit_wire - 1;
  replay_credits := replay_credits + 1;
end;

-- Invalidate all

rule "software writes invalidate"
  !hold
==>
begin
  hold := true;
end;

rule "top clears the valid bits"
  hold & pipeline_empty() & miss_count = 0 & !fill_register.valid &
  isundefined(replay_slot) & isundefined(release_slot) &
  (FAULT_EARLY_INVALIDATE | forall e: Entry do !is_open(e) end)
==>
begin
  for w: Way do
    valid[w] := false;
    undefine tag[w];
  end;
  hold := false;
end;

-- Ownership

invariant "at most one valid way per record"
  forall v: Way do forall w: Way do
    (v != w & valid[v] & valid[w]) -> tag[v] != tag[w]
  end end;

invariant "at most one open entry per record"
  forall e: Entry do forall f: Entry do
    (e != f & is_open(e) & is_open(f)) -> entry[e].rec != entry[f].rec
  end end;

invariant "a pinned line is valid"
  forall w: Way do pinned[w] -> valid[w] end;

-- Credits

invariant "miss credits are conserved"
  FAULT_NO_MISS_CREDIT |
  miss_credits + miss_credit_wire + miss_count + lookups_before_compare() = MISS_DEPTH;

invariant "return credits are conserved"
  return_credits + results_held + stage_count(LOOKUP) + stage_count(REPLAY) = RETURN_CREDITS;

invariant "replay credits are conserved"
  replay_credits + replay_credit_wire + (isundefined(replay_slot) ? 0 : 1) = REPLAY_DEPTH;

invariant "fill credits are conserved"
  fill_credits + fill_credit_wire + (fill_register.valid ? 1 : 0) = 1;

-- Progress

-- Reaching an idle unit from every state means every request is answered
liveness "every request is answered and every invalidate completes"
  !hold & forall t: Token do token[t].state = IDLE end;
