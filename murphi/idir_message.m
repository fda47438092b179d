const
  CORE_COUNT: 2;
  LINE_COUNT: 2;
  WAY_COUNT: 1;
  ENTRY_COUNT: 3;
  SLOT_COUNT: 1;
  QUEUE_DEPTH: 1;

  -- the drain property holds only without reset, which empties everything
  RESET_ENABLED: true;
  CHECK_DRAIN: false;

  -- the L2 holds a core's data read of a line while its own request for that
  -- line is ungranted. Without it a fill queued behind the own request is
  -- listed only after the grant, but its data is the old version
  L2_HOLDS_READS: true;

  -- the arbiter keeps a set probe in the skid buffer until no entry of its
  -- bank and set is valid. Without it the set probe has one predecessor and
  -- an own entry chained behind it can be granted ahead of an older entry of
  -- its own line
  SET_PROBE_WAITS: true;

  -- a fill waits on any pending slot of its line, hit or miss. Matching a hit
  -- slot by way alone misses the case where a recovery cleared that way while
  -- the own round was in flight
  FILL_WAIT_BY_LINE: true;

  -- a tag error on a way without holders is recovered without a probe. It
  -- matters only with more than one way, so it is left out at one way
  TAG_ERRORS_WITHOUT_HOLDERS: false;

type
  core_t: scalarset(CORE_COUNT);
  line_t: scalarset(LINE_COUNT);
  way_t: 0..WAY_COUNT-1;
  entry_t: scalarset(ENTRY_COUNT);
  slot_t: scalarset(SLOT_COUNT);
  position_t: 0..ENTRY_COUNT-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  probe_count_t: 0..ENTRY_COUNT;

  op_t: enum { FILL, EVICT, OWN };
  kind_t: enum { OWN_ROUND, BACK_INVALIDATE, SET_PROBE };
  copy_state_t: enum { COPY_INVALID, COPY_WAIT, COPY_DATA, COPY_HELD };
  own_t: enum { OWN_IDLE, OWN_QUEUED, OWN_ACTIVE };

  holders_t: array [core_t] of boolean;
  mask_t: array [core_t] of boolean;

  request_t: record
    op: op_t;
    core: core_t;
    line: line_t;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
    use: boolean;
    bad: boolean;
  end;

  slot_entry_t: record
    valid: boolean;
    hit: boolean;
    way: way_t;
    line: line_t;
  end;

  probe_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    mask: mask_t;
    slot: slot_t;
  end;

  entry_record_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    slot: slot_t;
    mask: mask_t;
    age: position_t;
    chained: boolean;
    predecessor: entry_t;
  end;

  probe_queue_t: record
    count: probe_count_t;
    item: array [position_t] of entry_t;
  end;

  -- old: the data was read before the last grant of its line
  copy_t: record
    state: copy_state_t;
    old: boolean;
  end;

  grant_t: record
    valid: boolean;
    line: line_t;
  end;

var
  -- bank and partition
  queue: array [queue_index_t] of request_t;
  queue_count: queue_count_t;
  tag: array [way_t] of tag_t;
  presence: array [way_t] of holders_t;
  pending: array [slot_t] of slot_entry_t;
  skid: probe_t;

  -- top
  table: array [entry_t] of entry_record_t;
  probe_queue: array [core_t] of probe_queue_t;
  grant: grant_t;

  -- cores and L2
  copy: array [core_t] of array [line_t] of copy_t;
  own: array [line_t] of own_t;

-- helpers

function holds(h: holders_t; c: core_t): boolean;
begin
  return h[c];
end;

function empty_mask(m: mask_t): boolean;
begin
  return forall c: core_t do !m[c] end;
end;

function core_has_copy(c: core_t; l: line_t): boolean;
begin
  return copy[c][l].state = COPY_DATA | copy[c][l].state = COPY_HELD;
end;

function good_hit(w: way_t; l: line_t): boolean;
begin
  return tag[w].valid & !tag[w].bad & tag[w].line = l;
end;

function way_pending(w: way_t): boolean;
begin
  return exists i: slot_t do pending[i].valid & pending[i].hit & pending[i].way = w end;
end;

function free_slot_exists(): boolean;
begin
  return exists i: slot_t do !pending[i].valid end;
end;

function matches_skid(e: entry_t): boolean;
begin
  return table[e].valid
       & (skid.kind = SET_PROBE | table[e].kind = SET_PROBE | table[e].line = skid.line);
end;

function ancestor(a: entry_t; e: entry_t): boolean;
var step: entry_t; hops: 0..ENTRY_COUNT;
begin
  step := e;
  hops := 0;
  while table[step].chained & hops < ENTRY_COUNT do
    step := table[step].predecessor;
    if step = a then return true; end;
    hops := hops + 1;
  end;
  return false;
end;

procedure push(op: op_t; c: core_t; l: line_t);
begin
  assert queue_count < QUEUE_DEPTH "request queue overflow";
  queue[queue_count].op := op;
  queue[queue_count].core := c;
  queue[queue_count].line := l;
  queue_count := queue_count + 1;
end;

procedure push_own(l: line_t);
begin
  assert queue_count < QUEUE_DEPTH "request queue overflow";
  queue[queue_count].op := OWN;
  undefine queue[queue_count].core;
  queue[queue_count].line := l;
  queue_count := queue_count + 1;
end;

procedure pop();
begin
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure clear_way(w: way_t);
begin
  tag[w].valid := false;
  undefine tag[w].line;
  tag[w].use := false;
  tag[w].bad := false;
  for c: core_t do presence[w][c] := false; end;
end;

procedure send_probe(kind: kind_t; h: holders_t);
begin
  assert !skid.valid "skid buffer overflow";
  skid.valid := true;
  skid.kind := kind;
  for c: core_t do skid.mask[c] := holds(h, c); end;
  undefine skid.line;
  undefine skid.slot;
end;

procedure touch(w: way_t);
begin
  tag[w].use := true;
  for v: way_t do
    if v != w then tag[v].use := false; end;
  end;
end;

procedure invalidate(c: core_t; l: line_t);
begin
  copy[c][l].state := COPY_INVALID;
  undefine copy[c][l].old;
end;

-- replay conditions at the queue head

function bad_way_exists(): boolean;
begin
  return exists w: way_t do tag[w].bad end;
end;

function lowest_bad(): way_t;
begin
  for w: way_t do
    if tag[w].bad then return w; end;
  end;
  error "no bad way";
end;

function hit_way_exists(l: line_t): boolean;
begin
  return exists w: way_t do good_hit(w, l) end;
end;

function hit_way(l: line_t): way_t;
begin
  for w: way_t do
    if good_hit(w, l) then return w; end;
  end;
  error "no hit way";
end;

function eligible(w: way_t): boolean;
begin
  return !tag[w].bad & !way_pending(w);
end;

function victim_exists(): boolean;
begin
  return exists w: way_t do eligible(w) end;
end;

function victim(): way_t;
begin
  for w: way_t do
    if eligible(w) & !tag[w].valid then return w; end;
  end;
  for w: way_t do
    if eligible(w) & !tag[w].use then return w; end;
  end;
  for w: way_t do
    if eligible(w) then return w; end;
  end;
  error "no victim";
end;

function fill_waits(l: line_t): boolean;
begin
  if FILL_WAIT_BY_LINE & exists i: slot_t do pending[i].valid & pending[i].line = l end then
    return true;
  end;
  if hit_way_exists(l) then
    return way_pending(hit_way(l));
  end;
  if exists i: slot_t do pending[i].valid & !pending[i].hit & pending[i].line = l end then
    return true;
  end;
  return !victim_exists();
end;

function recovery_probes(): boolean;
begin
  return exists c: core_t do holds(presence[lowest_bad()], c) end;
end;

function lookup_can_issue(): boolean;
var head: request_t;
begin
  if queue_count = 0 then return false; end;
  head := queue[0];
  if bad_way_exists() then
    return !skid.valid | !recovery_probes();
  end;
  switch head.op
  case FILL:
    return !fill_waits(head.line) & !skid.valid;
  case EVICT:
    return true;
  case OWN:
    return !skid.valid & free_slot_exists();
  end;
end;

-- own round in flight for a line, from lookup to release

function own_round_in_flight(l: line_t): boolean;
begin
  return (skid.valid & skid.kind = OWN_ROUND & skid.line = l)
       | exists e: entry_t do table[e].valid & table[e].kind = OWN_ROUND & table[e].line = l end;
end;

function covered(c: core_t; l: line_t): boolean;
var e: entry_t;
begin
  for w: way_t do
    if tag[w].bad & holds(presence[w], c) then return true; end;
    if good_hit(w, l) & holds(presence[w], c) then return true; end;
  end;
  if skid.valid & skid.mask[c] & (skid.kind = SET_PROBE | skid.line = l) then
    return true;
  end;
  for i: position_t do
    if i < probe_queue[c].count then
      e := probe_queue[c].item[i];
      if table[e].kind = SET_PROBE | table[e].line = l then return true; end;
    end;
  end;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].op = FILL & queue[i].core = c & queue[i].line = l then return true; end;
    end;
  end;
  return false;
end;

startstate
begin
  undefine queue;
  queue_count := 0;
  for w: way_t do clear_way(w); end;
  for i: slot_t do
    pending[i].valid := false;
    undefine pending[i].hit;
    undefine pending[i].way;
    undefine pending[i].line;
  end;
  undefine skid;
  skid.valid := false;
  undefine table;
  for e: entry_t do table[e].valid := false; end;
  for c: core_t do
    undefine probe_queue[c].item;
    probe_queue[c].count := 0;
    for l: line_t do invalidate(c, l); end;
  end;
  undefine grant;
  grant.valid := false;
  for l: line_t do own[l] := OWN_IDLE; end;
end;

-- core side, through the L2 bank

ruleset c: core_t; l: line_t do

  rule "fetch miss"
    copy[c][l].state = COPY_INVALID & queue_count < QUEUE_DEPTH
  ==>
  begin
    copy[c][l].state := COPY_WAIT;
    push(FILL, c, l);
  end;

  rule "fetch data read"
    copy[c][l].state = COPY_WAIT & (!L2_HOLDS_READS | own[l] = OWN_IDLE)
  ==>
  begin
    copy[c][l].state := COPY_DATA;
    copy[c][l].old := false;
  end;

  rule "install"
    copy[c][l].state = COPY_DATA
  ==>
  begin
    copy[c][l].state := COPY_HELD;
  end;

  rule "core eviction"
    copy[c][l].state = COPY_HELD & queue_count < QUEUE_DEPTH
  ==>
  begin
    copy[c][l].state := COPY_INVALID;
    undefine copy[c][l].old;
    push(EVICT, c, l);
  end;

end;

-- L2 stores

ruleset l: line_t do

  rule "own request"
    own[l] = OWN_IDLE & queue_count < QUEUE_DEPTH
  ==>
  begin
    own[l] := OWN_QUEUED;
    push_own(l);
  end;

end;

rule "take grant"
  grant.valid
==>
begin
  assert own[grant.line] = OWN_ACTIVE "grant for a line without an own round";
  own[grant.line] := OWN_IDLE;
  for c: core_t do
    if core_has_copy(c, grant.line) then copy[c][grant.line].old := true; end;
  end;
  undefine grant;
  grant.valid := false;
end;

-- partition lookup

rule "lookup"
  lookup_can_issue()
==>
var
  head: request_t;
  w: way_t;
  r: way_t;
  slot: slot_t;
  holders: holders_t;
begin
  head := queue[0];

  if bad_way_exists() then
    r := lowest_bad();
    if recovery_probes() then
      send_probe(SET_PROBE, presence[r]);
    end;
    clear_way(r);
  else

  switch head.op
  case FILL:
    assert !own_round_in_flight(head.line) "fill applied during an own round of its line";
    if hit_way_exists(head.line) then
      w := hit_way(head.line);
    else
      w := victim();
      if tag[w].valid & exists c: core_t do holds(presence[w], c) end then
        send_probe(BACK_INVALIDATE, presence[w]);
        skid.line := tag[w].line;
      end;
      clear_way(w);
      tag[w].valid := true;
      tag[w].line := head.line;
    end;
    presence[w][head.core] := true;
    touch(w);

  case EVICT:
    if hit_way_exists(head.line) then
      presence[hit_way(head.line)][head.core] := false;
    end;

  case OWN:
    assert own[head.line] = OWN_QUEUED "own lookup without a queued own request";
    for i: slot_t do
      if !pending[i].valid then slot := i; end;
    end;
    pending[slot].valid := true;
    pending[slot].line := head.line;
    if hit_way_exists(head.line) then
      w := hit_way(head.line);
      pending[slot].hit := true;
      pending[slot].way := w;
      holders := presence[w];
      for c: core_t do presence[w][c] := false; end;
    else
      pending[slot].hit := false;
      for c: core_t do holders[c] := false; end;
    end;
    send_probe(OWN_ROUND, holders);
    skid.line := head.line;
    skid.slot := slot;
    own[head.line] := OWN_ACTIVE;
  end;

  pop();
  end;
end;

-- bank arbiter and ownership table

function set_probe_blocked(): boolean;
begin
  return SET_PROBE_WAITS & skid.kind = SET_PROBE & exists e: entry_t do table[e].valid end;
end;

rule "allocate entry"
  skid.valid & (exists e: entry_t do !table[e].valid end) & !set_probe_blocked()
==>
var
  e: entry_t;
  youngest: entry_t;
  found: boolean;
  count: probe_count_t;
begin
  for i: entry_t do
    if !table[i].valid then e := i; end;
  end;

  found := false;
  count := 0;
  for i: entry_t do
    if table[i].valid then
      count := count + 1;
      if matches_skid(i) then
        if !found then
          youngest := i;
          found := true;
        elsif table[i].age > table[youngest].age then
          youngest := i;
        end;
      end;
    end;
  end;

  table[e].valid := true;
  table[e].kind := skid.kind;
  if skid.kind != SET_PROBE then table[e].line := skid.line; end;
  if skid.kind = OWN_ROUND then table[e].slot := skid.slot; end;
  table[e].mask := skid.mask;
  table[e].age := count;
  table[e].chained := found;
  if found then table[e].predecessor := youngest; else undefine table[e].predecessor; end;

  for c: core_t do
    if skid.mask[c] then
      assert probe_queue[c].count < ENTRY_COUNT "probe queue overflow";
      probe_queue[c].item[probe_queue[c].count] := e;
      probe_queue[c].count := probe_queue[c].count + 1;
    end;
  end;

  undefine skid;
  skid.valid := false;
end;

ruleset e: entry_t do

  rule "release entry"
    table[e].valid & empty_mask(table[e].mask) & !table[e].chained
    & (table[e].kind != OWN_ROUND | !grant.valid)
  ==>
  begin
    if table[e].kind = OWN_ROUND then
      for c: core_t do
        assert !core_has_copy(c, table[e].line) "grant while a core holds the line";
      end;
      grant.valid := true;
      grant.line := table[e].line;
      assert pending[table[e].slot].valid "release of a free pending slot";
      pending[table[e].slot].valid := false;
      undefine pending[table[e].slot].hit;
      undefine pending[table[e].slot].way;
      undefine pending[table[e].slot].line;
    end;

    for i: entry_t do
      if table[i].valid & table[i].chained then
        if table[i].predecessor = e then
          table[i].chained := false;
          undefine table[i].predecessor;
        end;
      end;
      if table[i].valid & table[i].age > table[e].age then
        table[i].age := table[i].age - 1;
      end;
    end;
    undefine table[e];
    table[e].valid := false;
  end;

end;

-- core probe handling and ack

ruleset c: core_t do

  rule "probe"
    probe_queue[c].count > 0
  ==>
  var e: entry_t;
  begin
    e := probe_queue[c].item[0];
    assert table[e].valid & table[e].mask[c] "probe that no entry expects";
    for i: position_t do
      if 0 < i & i < probe_queue[c].count then
        assert !ancestor(probe_queue[c].item[i], e) "probes of one line out of order";
      end;
    end;

    if table[e].kind = SET_PROBE then
      for l: line_t do invalidate(c, l); end;
    else
      invalidate(c, table[e].line);
    end;

    for i: position_t do
      if i + 1 < probe_queue[c].count then
        probe_queue[c].item[i] := probe_queue[c].item[i + 1];
      end;
    end;
    probe_queue[c].count := probe_queue[c].count - 1;
    undefine probe_queue[c].item[probe_queue[c].count];
    table[e].mask[c] := false;
  end;

end;

-- tag parity error

ruleset w: way_t do

  rule "tag error"
    tag[w].valid & !tag[w].bad & (TAG_ERRORS_WITHOUT_HOLDERS | exists c: core_t do holds(presence[w], c) end)
  ==>
  begin
    tag[w].bad := true;
  end;

end;

-- rst_n alone

rule "reset"
  RESET_ENABLED
==>
begin
  undefine queue;
  queue_count := 0;
  for w: way_t do clear_way(w); end;
  for i: slot_t do
    pending[i].valid := false;
    undefine pending[i].hit;
    undefine pending[i].way;
    undefine pending[i].line;
  end;
  undefine skid;
  skid.valid := false;
  undefine table;
  for e: entry_t do table[e].valid := false; end;
  for c: core_t do
    undefine probe_queue[c].item;
    probe_queue[c].count := 0;
    for l: line_t do invalidate(c, l); end;
  end;
  undefine grant;
  grant.valid := false;
  for l: line_t do own[l] := OWN_IDLE; end;
end;

-- properties

invariant "data"
  forall c: core_t do forall l: line_t do
    core_has_copy(c, l) -> !copy[c][l].old
  end end;

invariant "inclusion"
  forall c: core_t do forall l: line_t do
    copy[c][l].state != COPY_INVALID -> covered(c, l)
  end end;

invariant "one line per way"
  forall v: way_t do forall w: way_t do
    (v != w & tag[v].valid & tag[w].valid & !tag[v].bad & !tag[w].bad) -> tag[v].line != tag[w].line
  end end;

invariant "pending slot names its way"
  forall i: slot_t do
    (pending[i].valid & pending[i].hit) -> (tag[pending[i].way].bad | !tag[pending[i].way].valid
                                            | tag[pending[i].way].line = pending[i].line)
  end;

liveness "drains"
  !CHECK_DRAIN
  | queue_count = 0 & !skid.valid & !grant.valid
  & forall e: entry_t do !table[e].valid end
  & forall l: line_t do own[l] = OWN_IDLE end;
