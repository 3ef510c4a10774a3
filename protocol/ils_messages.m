-- Lajes-ILS miss tracking, message model

-- A slice's lookups, fills and replays are single steps here, so the ways of
-- the set change only between steps. The slice pipeline and its timing are in
-- the pipeline model.

const
  TOKENS: 2;
  RECORDS: 3;
  WAYS: 2;
  ENTRIES: 2;
  PARKED_SLOTS: 1;
  MISS_DEPTH: 2;
  REQUEST_CREDITS: 1;
  FILL_BUFFER_DEPTH: 2;
  REPLAY_DEPTH: 1;
  DOWN_DEPTH: 3;

  -- Seeded faults, set only in copies under build
  FAULT_NO_FILL_COMPARE: false;
  FAULT_EARLY_CLOSE: false;

type
  Token: scalarset(TOKENS);
  RecordIndex: scalarset(RECORDS);
  Way: scalarset(WAYS);
  Entry: scalarset(ENTRIES);
  Version: 0..1;

  TokenState: enum { IDLE, QUEUED, MISSED, PARKED, WALKING, REPLAYING };
  TokenInfo: record
    state: TokenState;
    rec: RecordIndex;
    floor: Version;
    entry: Entry;
  end;

  Line: record
    valid: boolean;
    rec: RecordIndex;
    version: Version;
    pinned: boolean;
    owner: Entry;
  end;

  FillRegister: record
    valid: boolean;
    entry: Entry;
    rec: RecordIndex;
    version: Version;
  end;

  DownKind: enum { FILL, RELEASE };
  DownMessage: record
    kind: DownKind;
    entry: Entry;
    rec: RecordIndex;
    version: Version;
  end;

  EntryState: enum { FREE, REQUEST, WAIT_RESPONSE, BUFFERED, FILLING, REPLAY };
  EntryInfo: record
    state: EntryState;
    rec: RecordIndex;
    version: Version;
    in_flight: 0..TOKENS;
    passes: 0..TOKENS;
  end;

  L1State: enum { L1_NONE, L1_QUEUED, L1_PENDING };
  L1Request: record
    state: L1State;
    rec: RecordIndex;
    version: Version;
  end;

  SoftwareState: enum { SW_RUN, SW_CHANGED, SW_DRAIN, SW_DONE };

var
  -- requests
  token: array[Token] of TokenInfo;

  -- slice
  line: array[Way] of Line;
  fill_register: FillRegister;
  slice_miss_credits: 0..MISS_DEPTH;

  -- slice to top
  miss_credit_wire: 0..MISS_DEPTH;
  fill_credit_wire: 0..1;
  replay_credit_wire: 0..REPLAY_DEPTH;

  -- top to slice, fill and release in order
  down: array[0..DOWN_DEPTH-1] of DownMessage;
  down_count: 0..DOWN_DEPTH;

  -- miss unit
  miss_buffer: array[0..MISS_DEPTH-1] of Token;
  miss_count: 0..MISS_DEPTH;
  entry: array[Entry] of EntryInfo;
  request_credits: 0..REQUEST_CREDITS;
  fill_credits: 0..1;
  replay_credits: 0..REPLAY_DEPTH;

  -- L1 and its wires
  l1: array[Entry] of L1Request;
  request_credit_wire: 0..REQUEST_CREDITS;
  response_credits: 0..FILL_BUFFER_DEPTH;
  response_credit_wire: 0..FILL_BUFFER_DEPTH;

  -- software and memory
  software: SoftwareState;
  memory: array[RecordIndex] of Version;
  floor: array[RecordIndex] of Version;

-- Counting helpers

function parked_used(): 0..TOKENS;
var n: 0..TOKENS;
begin
  n := 0;
  for t: Token do
    if token[t].state = PARKED | token[t].state = WALKING then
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

function replays_on_wire(): 0..TOKENS;
var n: 0..TOKENS;
begin
  n := 0;
  for t: Token do
    if token[t].state = REPLAYING then
      n := n + 1;
    end;
  end;
  return n;
end;

function is_open(e: Entry): boolean;
begin
  return entry[e].state != FREE;
end;

function fills_on_down(): 0..DOWN_DEPTH;
var n: 0..DOWN_DEPTH;
begin
  n := 0;
  for i := 0 to DOWN_DEPTH - 1 do
    if i < down_count then
      if down[i].kind = FILL then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function requests_queued(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if l1[e].state = L1_QUEUED then
      n := n + 1;
    end;
  end;
  return n;
end;

function fill_buffer_used(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if entry[e].state = BUFFERED | entry[e].state = FILLING then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Answer a request

procedure answer(t: Token; version: Version);
begin
  if version < token[t].floor then
    error "request answered with a record older than its last invalidate";
  end;
  token[t].state := IDLE;
  undefine token[t].rec;
  undefine token[t].floor;
  undefine token[t].entry;
end;

-- Send down to the slice

procedure send_down(kind: DownKind; e: Entry);
begin
  if down_count = DOWN_DEPTH then
    error "down channel overflow";
  end;
  down[down_count].kind := kind;
  down[down_count].entry := e;
  if kind = FILL then
    down[down_count].rec := entry[e].rec;
    down[down_count].version := entry[e].version;
  else
    undefine down[down_count].rec;
    undefine down[down_count].version;
  end;
  down_count := down_count + 1;
end;

-- Check the way a fill may take

function fill_way_allowed(w: Way): boolean;
var match_exists: boolean;
var invalid_exists: boolean;
begin
  match_exists := false;
  invalid_exists := false;
  for v: Way do
    if line[v].valid then
      if line[v].rec = fill_register.rec & !FAULT_NO_FILL_COMPARE then
        match_exists := true;
      end;
    elsif !line[v].pinned then
      invalid_exists := true;
    end;
  end;
  if match_exists then
    return line[w].valid & line[w].rec = fill_register.rec;
  elsif invalid_exists then
    return !line[w].valid & !line[w].pinned;
  else
    return !line[w].pinned;
  end;
end;

startstate
begin
  for t: Token do
    token[t].state := IDLE;
    undefine token[t].rec;
    undefine token[t].floor;
    undefine token[t].entry;
  end;

  for w: Way do
    line[w].valid := false;
    undefine line[w].rec;
    undefine line[w].version;
    line[w].pinned := false;
    undefine line[w].owner;
  end;
  fill_register.valid := false;
  undefine fill_register.entry;
  undefine fill_register.rec;
  undefine fill_register.version;
  slice_miss_credits := MISS_DEPTH;

  miss_credit_wire := 0;
  fill_credit_wire := 0;
  replay_credit_wire := 0;
  undefine down;
  down_count := 0;

  undefine miss_buffer;
  miss_count := 0;
  for e: Entry do
    entry[e].state := FREE;
    undefine entry[e].rec;
    undefine entry[e].version;
    entry[e].in_flight := 0;
    entry[e].passes := 0;
    l1[e].state := L1_NONE;
    undefine l1[e].rec;
    undefine l1[e].version;
  end;
  request_credits := REQUEST_CREDITS;
  fill_credits := 1;
  replay_credits := REPLAY_DEPTH;

  request_credit_wire := 0;
  response_credits := FILL_BUFFER_DEPTH;
  response_credit_wire := 0;

  software := SW_RUN;
  for r: RecordIndex do
    memory[r] := 0;
    floor[r] := 0;
  end;
end;

-- Requests

ruleset t: Token; r: RecordIndex do
  rule "port accepts a request"
    token[t].state = IDLE
  ==>
  begin
    token[t].state := QUEUED;
    token[t].rec := r;
    token[t].floor := floor[r];
  end;
end;

-- Slice

ruleset t: Token do
  rule "slice issues a lookup"
    token[t].state = QUEUED & software != SW_DRAIN & slice_miss_credits > 0
  ==>
  var hit: boolean;
  begin
    hit := false;
    for w: Way do
      if !hit & line[w].valid then
        if line[w].rec = token[t].rec then
          hit := true;
          answer(t, line[w].version);
        end;
      end;
    end;
    if !hit then
      if miss_count = MISS_DEPTH then
        error "miss refused";
      end;
      slice_miss_credits := slice_miss_credits - 1;
      token[t].state := MISSED;
      miss_buffer[miss_count] := t;
      miss_count := miss_count + 1;
    end;
  end;

  rule "slice runs a replay"
    token[t].state = REPLAYING
  ==>
  var found: boolean;
  var e: Entry;
  var version: Version;
  begin
    found := false;
    e := token[t].entry;
    for w: Way do
      if line[w].valid then
        if line[w].rec = token[t].rec then
          if !line[w].pinned then
            error "replay reads a line that is not pinned";
          elsif line[w].owner != e then
            error "replay reads a line pinned by another entry";
          end;
          found := true;
          version := line[w].version;
        end;
      end;
    end;
    if !found then
      error "replay missed";
    end;
    answer(t, version);
    entry[e].passes := entry[e].passes + 1;
    replay_credit_wire := replay_credit_wire + 1;
  end;
end;

rule "slice takes a message from the top"
  down_count > 0
==>
var found: boolean;
begin
  if down[0].kind = FILL then
    if fill_register.valid then
      error "fill arrives while the fill register is full";
    end;
    fill_register.valid := true;
    fill_register.entry := down[0].entry;
    fill_register.rec := down[0].rec;
    fill_register.version := down[0].version;
  else
    found := false;
    for w: Way do
      if line[w].pinned then
        if line[w].owner = down[0].entry then
          if found then
            error "two lines pinned by one entry";
          end;
          found := true;
          line[w].pinned := false;
          undefine line[w].owner;
        end;
      end;
    end;
    if !found then
      error "release names no pinned line";
    end;
  end;

  for i := 0 to DOWN_DEPTH - 2 do
    if i + 1 < down_count then
      down[i] := down[i + 1];
    end;
  end;
  undefine down[down_count - 1];
  down_count := down_count - 1;
end;

ruleset w: Way do
  rule "slice writes a fill"
    fill_register.valid & fill_way_allowed(w)
  ==>
  begin
    if line[w].pinned then
      error "fill overwrites a pinned line";
    end;
    line[w].valid := true;
    line[w].rec := fill_register.rec;
    line[w].version := fill_register.version;
    line[w].pinned := true;
    line[w].owner := fill_register.entry;
    fill_register.valid := false;
    undefine fill_register.entry;
    undefine fill_register.rec;
    undefine fill_register.version;
    fill_credit_wire := fill_credit_wire + 1;
  end;
end;

rule "slice takes a miss credit"
  miss_credit_wire > 0
==>
begin
  miss_credit_wire := miss_credit_wire - 1;
  slice_miss_credits := slice_miss_credits + 1;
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
      entry[e].state := REQUEST;
      entry[e].rec := token[t].rec;
    end;
    token[t].state := PARKED;
    token[t].entry := e;

    i := 0;
    while i + 1 < miss_count do
      miss_buffer[i] := miss_buffer[i + 1];
      i := i + 1;
    end;
    undefine miss_buffer[miss_count - 1];
    miss_count := miss_count - 1;
    miss_credit_wire := miss_credit_wire + 1;
  end;

  rule "miss unit sends a fill request"
    entry[e].state = REQUEST & request_credits > 0
  ==>
  begin
    if l1[e].state != L1_NONE then
      error "fill id reused while its request is outstanding";
    end;
    request_credits := request_credits - 1;
    l1[e].state := L1_QUEUED;
    l1[e].rec := entry[e].rec;
    entry[e].state := WAIT_RESPONSE;
  end;

  rule "L1 takes a request from its queue"
    l1[e].state = L1_QUEUED
  ==>
  begin
    l1[e].state := L1_PENDING;
    l1[e].version := memory[l1[e].rec];
    request_credit_wire := request_credit_wire + 1;
  end;

  rule "L1 sends a fill response"
    l1[e].state = L1_PENDING & response_credits > 0
  ==>
  begin
    response_credits := response_credits - 1;
    if entry[e].state != WAIT_RESPONSE then
      error "fill response names no entry that waits for it";
    end;
    entry[e].state := BUFFERED;
    entry[e].version := l1[e].version;
    l1[e].state := L1_NONE;
    undefine l1[e].rec;
    undefine l1[e].version;
  end;

  rule "miss unit sends a fill to the slice"
    entry[e].state = BUFFERED & fill_credits > 0
  ==>
  begin
    fill_credits := fill_credits - 1;
    send_down(FILL, e);
    entry[e].state := FILLING;
  end;

  -- Detach the whole list, so that a request parked during the walk waits for the next walk
  rule "miss unit starts a walk"
    entry[e].state = REPLAY & tokens_of(e, WALKING) = 0 & tokens_of(e, PARKED) > 0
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
    entry[e].passes := entry[e].passes - 1;
    if !FAULT_EARLY_CLOSE then
      if entry[e].in_flight = 0 then
        error "replay pass for an entry with no replay in flight";
      end;
      entry[e].in_flight := entry[e].in_flight - 1;
    end;
  end;

  rule "miss unit closes an entry"
    entry[e].state = REPLAY & tokens_of(e, WALKING) = 0 & tokens_of(e, PARKED) = 0 &
    (FAULT_EARLY_CLOSE | (entry[e].in_flight = 0 & entry[e].passes = 0))
  ==>
  begin
    send_down(RELEASE, e);
    entry[e].state := FREE;
    undefine entry[e].rec;
    undefine entry[e].version;
  end;
end;

ruleset t: Token do
  rule "miss unit sends a replay"
    token[t].state = WALKING & replay_credits > 0
  ==>
  var e: Entry;
  begin
    e := token[t].entry;
    replay_credits := replay_credits - 1;
    token[t].state := REPLAYING;
    if !FAULT_EARLY_CLOSE then
      entry[e].in_flight := entry[e].in_flight + 1;
    end;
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
      if found then
        error "two fills in the slice";
      end;
      found := true;
      entry[e].state := REPLAY;
      undefine entry[e].version;
    end;
  end;
  if !found then
    error "fill credit with no fill in the slice";
  end;
  fill_credit_wire := 0;
  fill_credits := fill_credits + 1;
  response_credit_wire := response_credit_wire + 1;
end;

rule "miss unit takes a request credit"
  request_credit_wire > 0
==>
begin
  request_credit_wire := request_credit_wire - 1;
  request_credits := request_credits + 1;
end;

rule "miss unit takes a replay credit"
  replay_credit_wire > 0
==>
begin
  replay_credit_wire := replay_credit_wire - 1;
  replay_credits := replay_credits + 1;
end;

rule "L1 takes a response credit"
  response_credit_wire > 0
==>
begin
  response_credit_wire := response_credit_wire - 1;
  response_credits := response_credits + 1;
end;

-- Software changes one record, then invalidates

ruleset r: RecordIndex do
  rule "software changes a record in memory"
    software = SW_RUN
  ==>
  begin
    memory[r] := 1;
    software := SW_CHANGED;
  end;
end;

rule "software writes invalidate"
  software = SW_CHANGED
==>
begin
  software := SW_DRAIN;
end;

rule "top clears the valid bits"
  software = SW_DRAIN & miss_count = 0 & down_count = 0 & !fill_register.valid &
  replays_on_wire() = 0 & forall e: Entry do !is_open(e) end
==>
begin
  for w: Way do
    if line[w].pinned then
      error "invalidate with a pinned line";
    end;
    line[w].valid := false;
    undefine line[w].rec;
    undefine line[w].version;
  end;
  for r: RecordIndex do
    floor[r] := memory[r];
  end;
  software := SW_DONE;
end;

-- Ownership

invariant "at most one valid way per record"
  forall v: Way do forall w: Way do
    (v != w & line[v].valid & line[w].valid) -> line[v].rec != line[w].rec
  end end;

invariant "at most one open entry per record"
  forall e: Entry do forall f: Entry do
    (e != f & is_open(e) & is_open(f)) -> entry[e].rec != entry[f].rec
  end end;

invariant "at most one outstanding fill request per record"
  forall e: Entry do forall f: Entry do
    (e != f & l1[e].state != L1_NONE & l1[f].state != L1_NONE) -> l1[e].rec != l1[f].rec
  end end;

invariant "an invalid way is never pinned"
  forall w: Way do !line[w].valid -> !line[w].pinned end;

-- Credits

invariant "miss credits are conserved"
  slice_miss_credits + miss_credit_wire + miss_count = MISS_DEPTH;

invariant "fill request credits are conserved"
  request_credits + request_credit_wire + requests_queued() = REQUEST_CREDITS;

invariant "fill response credits are conserved"
  response_credits + response_credit_wire + fill_buffer_used() = FILL_BUFFER_DEPTH;

invariant "fill credits are conserved"
  fill_credits + fill_credit_wire + fills_on_down() + (fill_register.valid ? 1 : 0) = 1;

invariant "replay credits are conserved"
  replay_credits + replay_credit_wire + replays_on_wire() = REPLAY_DEPTH;

invariant "parked slots are never overcommitted"
  parked_used() <= PARKED_SLOTS;

-- Progress

-- Reaching an idle unit from every state means every request is answered
liveness "every request is answered and every invalidate completes"
  software != SW_DRAIN & forall t: Token do token[t].state = IDLE end;
