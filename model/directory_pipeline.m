-- SIZES
const
  TILES: 2;
  LINES: 3;                 -- all in one set
  WAYS: 2;
  TRACKERS: 2;              -- request trackers, the recall tracker apart
  INPUT_DEPTH: 1;           -- D0 input register per tile, and the NoC input register
  WRITE_DEPTH: 1;           -- write-backs still to be written
  REQUESTS: 2;              -- reads and evicts per tile
  RECALLS: 1;
  NOC_WAIT_LIMIT: 6;        -- cycles a NoC flit may wait at the head of its queue

-- RULE VARIANTS
  PENDING_UNTIL_WRITTEN: true;    -- a write-back stays visible to the bypass through its SRAM write cycle
  BYPASS_PER_WAY: true;           -- the bypass takes the newest pending write of each way, not of the set

type
  TileId: 0..TILES-1;
  LineId: 0..LINES-1;
  WayId: 0..WAYS-1;
  TrackerId: 0..TRACKERS-1;
  Source: 0..TILES;         -- tiles, then the NoC input
  TileSet: array [TileId] of boolean;

  Op: enum { READ_SHARED, READ_EXCLUSIVE, EVICT, INV_ACK, HOME_GRANT, RECALL };
  Slot: enum { IDLE, READ, WRITE };
  Phase: enum { T_FREE, T_ACKS, T_HOME };
  RecallPhase: enum { R_FREE, R_WAIT, R_ACKS };

  Entry: record
    valid: boolean;
    tag: LineId;
    exclusive: boolean;
    sharers: TileSet;
  end;
  Set: array [WayId] of Entry;

  Lookup: record
    source: Source;
    op: Op;
    line: LineId;
    id: TrackerId;
  end;

  Write: record
    way: WayId;
    entry: Entry;
  end;

  Tracker: record
    phase: Phase;
    line: LineId;
    requester: TileId;
    exclusive: boolean;
    way: WayId;
    waiting: TileSet;
    acked: TileSet;                -- acknowledge sent by the cluster, not yet looked up
    granted: boolean;              -- home grant sent, not yet looked up
  end;

  Recall: record
    phase: RecallPhase;
    line: LineId;
    waiting: TileSet;
    acked: TileSet;
  end;

var
  sram: Set;
  reference: Set;                  -- the set as every decided lookup left it
  input: array [Source] of array [0..INPUT_DEPTH-1] of Lookup;
  input_count: array [Source] of 0..INPUT_DEPTH;
  priority: Source;
  slot: Slot;                      -- SRAM address register (D1)
  slot_lookup: Lookup;
  slot_write: Write;
  compare_valid: boolean;          -- read data register (D3)
  compare_lookup: Lookup;
  compare_data: Set;
  response_valid: boolean;         -- response register (D4)
  response_write: boolean;
  response_data: Write;
  writes: array [0..WRITE_DEPTH-1] of Write;
  write_count: 0..WRITE_DEPTH;
  tracker: array [TrackerId] of Tracker;
  recall: Recall;
  victim: WayId;
  requests_left: array [TileId] of 0..REQUESTS;
  recalls_left: 0..RECALLS;
  home_recall_busy: boolean;
  noc_wait: 0..NOC_WAIT_LIMIT;

-- FUNCTIONS
function Empty(s: TileSet): boolean;
begin
  return forall t: TileId do !s[t] endforall;
end;

procedure Invalid(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

function SameEntry(a: Entry; b: Entry): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.tag = b.tag & a.exclusive = b.exclusive & a.sharers = b.sharers;
end;

function LineBusy(l: LineId): boolean;
begin
  return (exists k: TrackerId do tracker[k].phase != T_FREE & tracker[k].line = l endexists)
       | (recall.phase != R_FREE & recall.line = l);
end;

function HitWay(s: Set; l: LineId): 0..WAYS;
begin
  for w: WayId do
    if s[w].valid & s[w].tag = l then
      return w;
    end;
  end;
  return WAYS;
end;

function WayOwned(s: Set; w: WayId): boolean;
begin
  return (exists k: TrackerId do tracker[k].phase != T_FREE & tracker[k].way = w endexists)
       | (recall.phase != R_FREE & s[w].valid & s[w].tag = recall.line);
end;

-- BYPASS
procedure Apply(var s: Set; w: Write; newest: boolean);
begin
  if BYPASS_PER_WAY | newest then
    s[w.way] := w.entry;
  end;
end;

function View(data: Set): Set;
var s: Set;
    newest: 0..WRITE_DEPTH+1;
begin
  s := data;
  if response_valid & response_write then
    newest := WRITE_DEPTH + 1;
  elsif write_count > 0 then
    newest := write_count - 1;
  else
    newest := WRITE_DEPTH;
  end;
  if PENDING_UNTIL_WRITTEN & slot = WRITE then
    Apply(s, slot_write, newest = WRITE_DEPTH);
  end;
  for i := 0 to WRITE_DEPTH - 1 do
    if i < write_count then
      Apply(s, writes[i], newest = i);
    end;
  end;
  if response_valid & response_write then
    Apply(s, response_data, true);
  end;
  return s;
end;

-- DECISION AT D3
procedure WriteEntry(var s: Set; w: WayId; e: Entry);
begin
  s[w] := e;
  response_write := true;
  response_data.way := w;
  response_data.entry := e;
end;

procedure Grant(var s: Set; w: WayId; l: LineId; t: TileId; exclusive: boolean);
var e: Entry;
begin
  e.valid := true;
  e.tag := l;
  e.exclusive := exclusive;
  for u: TileId do
    e.sharers[u] := (u = t);
  end;
  WriteEntry(s, w, e);
end;

procedure StartRecall(var s: Set);
var w: 0..WAYS;
    e: Entry;
begin
  w := HitWay(s, recall.line);
  for u: TileId do
    recall.acked[u] := false;
    if w < WAYS then
      recall.waiting[u] := s[w].sharers[u];
    else
      recall.waiting[u] := false;
    end;
  end;
  if Empty(recall.waiting) then
    if w < WAYS then
      Invalid(e);
      WriteEntry(s, w, e);
    end;
    undefine recall;
    recall.phase := R_FREE;
    home_recall_busy := false;
  else
    recall.phase := R_ACKS;
  end;
end;

procedure Complete(var s: Set; k: TrackerId);
begin
  Grant(s, tracker[k].way, tracker[k].line, tracker[k].requester, tracker[k].exclusive);
  if recall.phase = R_WAIT & recall.line = tracker[k].line then
    undefine tracker[k];
    tracker[k].phase := T_FREE;
    StartRecall(s);
  else
    undefine tracker[k];
    tracker[k].phase := T_FREE;
  end;
end;

procedure Decide(a: Lookup; var s: Set);
var w: 0..WAYS;
    v: 0..WAYS;
    k: 0..TRACKERS;
    e: Entry;
    found: boolean;
    t: TileId;
begin
  response_write := false;
  undefine response_data;

  if a.op = RECALL then
    assert recall.phase = R_FREE "recall with the recall tracker busy";
    recall.line := a.line;
    if exists j: TrackerId do tracker[j].phase = T_ACKS & tracker[j].line = a.line endexists then
      recall.phase := R_WAIT;
    else
      StartRecall(s);
    end;
    return;
  end;

  if a.op = HOME_GRANT then
    assert tracker[a.id].phase = T_HOME & tracker[a.id].granted "home grant for no open miss";
    Complete(s, a.id);
    return;
  end;

  t := a.source;
  if a.op = INV_ACK then
    found := false;
    for j: TrackerId do
      if tracker[j].phase = T_ACKS & tracker[j].line = a.line & tracker[j].waiting[t] then
        found := true;
        tracker[j].waiting[t] := false;
        tracker[j].acked[t] := false;
        if Empty(tracker[j].waiting) then
          Complete(s, j);
        end;
      end;
    end;
    if recall.phase = R_ACKS & recall.line = a.line & recall.waiting[t] then
      found := true;
      recall.waiting[t] := false;
      recall.acked[t] := false;
      if Empty(recall.waiting) then
        w := HitWay(s, recall.line);
        if w < WAYS then
          Invalid(e);
          WriteEntry(s, w, e);
        end;
        undefine recall;
        recall.phase := R_FREE;
        home_recall_busy := false;
      end;
    end;
    assert found "invalidate acknowledge that no transaction waits for";
    return;
  end;

  w := HitWay(s, a.line);
  if a.op = EVICT then
    if w < WAYS then
      if s[w].sharers[t] then
        e := s[w];
        e.sharers[t] := false;
        e.exclusive := false;
        WriteEntry(s, w, e);
      end;
    end;
    return;
  end;

  k := TRACKERS;
  for j: TrackerId do
    if tracker[j].phase = T_FREE then
      k := j;
    end;
  end;
  if LineBusy(a.line) | k = TRACKERS then
    return;
  end;

  if w < WAYS then
    if a.op = READ_SHARED & !s[w].exclusive then
      if !s[w].sharers[t] then
        e := s[w];
        e.sharers[t] := true;
        WriteEntry(s, w, e);
      end;
    elsif forall u: TileId do s[w].sharers[u] -> u = t endforall then
      Grant(s, w, a.line, t, a.op = READ_EXCLUSIVE);
    else
      tracker[k].phase := T_ACKS;
      tracker[k].line := a.line;
      tracker[k].requester := t;
      tracker[k].exclusive := (a.op = READ_EXCLUSIVE);
      tracker[k].way := w;
      for u: TileId do
        tracker[k].waiting[u] := s[w].sharers[u] & u != t;
        tracker[k].acked[u] := false;
      end;
      undefine tracker[k].granted;
    end;
    return;
  end;

  -- victim: an invalid way first, else round robin
  v := WAYS;
  for j: WayId do
    if v = WAYS & !s[j].valid & !WayOwned(s, j) then
      v := j;
    end;
  end;
  if v = WAYS then
    for j: WayId do
      if v = WAYS & !WayOwned(s, (victim + j) % WAYS) then
        v := (victim + j) % WAYS;
      end;
    end;
    if v < WAYS then
      victim := (v + 1) % WAYS;
    end;
  end;
  if v = WAYS then
    return;
  end;

  assert !WayOwned(s, v) "victim held by an open transaction";
  tracker[k].phase := T_HOME;
  tracker[k].line := a.line;
  tracker[k].requester := t;
  tracker[k].exclusive := (a.op = READ_EXCLUSIVE);
  tracker[k].way := v;
  tracker[k].granted := false;
  undefine tracker[k].waiting;
  undefine tracker[k].acked;
  if s[v].valid then
    Invalid(e);
    WriteEntry(s, v, e);
  end;
end;

-- START STATE
startstate
begin
  for w: WayId do
    Invalid(sram[w]);
    Invalid(reference[w]);
  end;
  undefine input;
  for s: Source do
    input_count[s] := 0;
  end;
  priority := 0;
  slot := IDLE;
  undefine slot_lookup;
  undefine slot_write;
  compare_valid := false;
  undefine compare_lookup;
  undefine compare_data;
  response_valid := false;
  response_write := false;
  undefine response_data;
  undefine writes;
  write_count := 0;
  for k: TrackerId do
    undefine tracker[k];
    tracker[k].phase := T_FREE;
  end;
  undefine recall;
  recall.phase := R_FREE;
  victim := 0;
  for t: TileId do
    requests_left[t] := REQUESTS;
  end;
  recalls_left := RECALLS;
  home_recall_busy := false;
  noc_wait := 0;
end;

-- INPUTS
procedure PushInput(s: Source; a: Lookup);
begin
  input[s][input_count[s]] := a;
  input_count[s] := input_count[s] + 1;
end;

-- ONE CLOCK CYCLE
rule "clock" true
==>
  var view: Set;
      next_compare_valid: boolean;
      next_compare_lookup: Lookup;
      next_compare_data: Set;
      next_writes: array [0..WRITE_DEPTH] of Write;
      next_write_count: 0..WRITE_DEPTH+1;
      source: 0..TILES+1;
      s: Source;
  begin
    -- D2: SRAM read or write
    next_compare_valid := false;
    undefine next_compare_lookup;
    undefine next_compare_data;
    if slot = READ then
      next_compare_valid := true;
      next_compare_lookup := slot_lookup;
      next_compare_data := sram;
    end;

    -- write-backs, D4 write appended
    undefine next_writes;
    for i := 0 to WRITE_DEPTH - 1 do
      if i < write_count then
        next_writes[i] := writes[i];
      end;
    end;
    next_write_count := write_count;
    if response_valid & response_write then
      next_writes[next_write_count] := response_data;
      next_write_count := next_write_count + 1;
    end;

    -- D3: compare with bypass, decide, register the response
    if compare_valid then
      view := View(compare_data);
      assert forall w: WayId do SameEntry(view[w], reference[w]) endforall
        "lookup does not see the last write of its set";
      Decide(compare_lookup, view);
      reference := view;
      response_valid := true;
    else
      response_valid := false;
      response_write := false;
      undefine response_data;
    end;

    -- SRAM write of the cycle
    if slot = WRITE then
      sram[slot_write.way] := slot_write.entry;
    end;

    -- D1: a pending write-back takes the cycle, else round-robin arbitration
    if write_count > 0 then
      slot := WRITE;
      undefine slot_lookup;
      slot_write := next_writes[0];
      for i := 0 to WRITE_DEPTH - 1 do
        next_writes[i] := next_writes[i + 1];
      end;
      undefine next_writes[WRITE_DEPTH];
      next_write_count := next_write_count - 1;
    else
      source := TILES + 1;
      for j := 0 to TILES do
        s := (priority + j) % (TILES + 1);
        if source = TILES + 1 & input_count[s] > 0 then
          source := s;
        end;
      end;
      if source <= TILES then
        slot := READ;
        undefine slot_write;
        slot_lookup := input[source][0];
        for i := 0 to INPUT_DEPTH - 1 do
          if i + 1 < INPUT_DEPTH then
            input[source][i] := input[source][i + 1];
          end;
        end;
        undefine input[source][INPUT_DEPTH - 1];
        input_count[source] := input_count[source] - 1;
        priority := (source + 1) % (TILES + 1);
      else
        slot := IDLE;
        undefine slot_lookup;
        undefine slot_write;
      end;
    end;

    assert next_write_count <= WRITE_DEPTH "write-back buffer overflow";
    for i := 0 to WRITE_DEPTH - 1 do
      writes[i] := next_writes[i];
    end;
    write_count := next_write_count;
    compare_valid := next_compare_valid;
    compare_lookup := next_compare_lookup;
    compare_data := next_compare_data;

    -- NoC input service
    if input_count[TILES] > 0 & !(slot = READ & slot_lookup.source = TILES) then
      assert noc_wait < NOC_WAIT_LIMIT "NoC flit waits too long for the arbiter";
      noc_wait := noc_wait + 1;
    else
      noc_wait := 0;
    end;
  end;

-- D0 inputs arrive between clock edges, at most as many as the credits allow.
ruleset t: TileId; op: Op; l: LineId do
  rule "tile request"
    (op = READ_SHARED | op = READ_EXCLUSIVE | op = EVICT)
    & requests_left[t] > 0 & input_count[t] < INPUT_DEPTH
  ==>
  var a: Lookup;
  begin
    requests_left[t] := requests_left[t] - 1;
    undefine a;
    a.source := t;
    a.op := op;
    a.line := l;
    PushInput(t, a);
  end;

  rule "tile invalidate acknowledge"
    op = INV_ACK & input_count[t] < INPUT_DEPTH
    & ((exists k: TrackerId do
          tracker[k].phase = T_ACKS & tracker[k].line = l & tracker[k].waiting[t] & !tracker[k].acked[t]
        endexists)
       | (recall.phase = R_ACKS & recall.line = l & recall.waiting[t] & !recall.acked[t]))
  ==>
  var a: Lookup;
  begin
    for k: TrackerId do
      if tracker[k].phase = T_ACKS & tracker[k].line = l & tracker[k].waiting[t] then
        tracker[k].acked[t] := true;
      end;
    end;
    if recall.phase = R_ACKS & recall.line = l & recall.waiting[t] then
      recall.acked[t] := true;
    end;
    undefine a;
    a.source := t;
    a.op := INV_ACK;
    a.line := l;
    PushInput(t, a);
  end;
endruleset;

ruleset k: TrackerId do
  rule "home grant"
    input_count[TILES] < INPUT_DEPTH & tracker[k].phase = T_HOME & !tracker[k].granted
  ==>
  var a: Lookup;
  begin
    tracker[k].granted := true;
    undefine a;
    a.source := TILES;
    a.op := HOME_GRANT;
    a.id := k;
    PushInput(TILES, a);
  end;
endruleset;

ruleset l: LineId do
  rule "home recall"
    recalls_left > 0 & !home_recall_busy & input_count[TILES] < INPUT_DEPTH
  ==>
  var a: Lookup;
  begin
    recalls_left := recalls_left - 1;
    home_recall_busy := true;
    undefine a;
    a.source := TILES;
    a.op := RECALL;
    a.line := l;
    PushInput(TILES, a);
  end;
endruleset;

-- PROPERTIES
invariant "a line is held by at most one way"
  forall v: WayId do forall w: WayId do
    (v != w & reference[v].valid & reference[w].valid) -> reference[v].tag != reference[w].tag
  endforall endforall;

invariant "an open transaction owns its way"
  forall k: TrackerId do forall j: TrackerId do
    (k != j & tracker[k].phase != T_FREE & tracker[j].phase != T_FREE) -> tracker[k].way != tracker[j].way
  endforall endforall;

invariant "the SRAM holds every write once the pipeline is empty"
  (slot = IDLE & !compare_valid & !response_valid & write_count = 0)
  -> forall w: WayId do SameEntry(sram[w], reference[w]) endforall;

-- REACHED CASES
cover "a lookup takes its entry from a pending write-back"
  compare_valid & (write_count > 0 | (response_valid & response_write));

cover "both request trackers are open"
  forall k: TrackerId do tracker[k].phase != T_FREE endforall;

cover "a recall waits for an open transaction"
  recall.phase = R_WAIT;

cover "a recall invalidates a cluster"
  recall.phase = R_ACKS;

cover "a write-back invalidates a way"
  response_valid & response_write & !response_data.entry.valid;
