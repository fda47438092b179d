const
  CORE_COUNT: 1;
  LINE_COUNT: 4;
  WAY_COUNT: 3;
  SLOT_COUNT: 1;
  QUEUE_DEPTH: 2;
  SKID_DEPTH: 3;

  -- ways 2m and 2m+1 share macro word m
  WORD_COUNT: 2;

  ISSUE_ON_PHASE: true;

type
  core_t: scalarset(CORE_COUNT);
  line_t: scalarset(LINE_COUNT);
  way_t: 0..WAY_COUNT-1;
  word_t: 0..WORD_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  release_t: 0..SLOT_COUNT;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  skid_index_t: 0..SKID_DEPTH-1;
  skid_count_t: 0..SKID_DEPTH;

  op_t: enum { FILL, EVICT, OWN };
  kind_t: enum { OWN_ROUND, BACK_INVALIDATE };
  outcome_t: enum { HIT, MISS, REPLAY };

  holders_t: array [core_t] of boolean;
  way_mask_t: array [way_t] of boolean;

  request_t: record
    op: op_t;
    core: core_t;
    line: line_t;
  end;

  tag_way_t: record
    valid: boolean;
    line: line_t;
    use: boolean;
  end;

  tags_t: array [way_t] of tag_way_t;
  presence_t: array [way_t] of holders_t;

  slot_entry_t: record
    valid: boolean;
    hit: boolean;
    way: way_t;
    line: line_t;
    sent: boolean;
  end;

  -- probe contents are checked against the reference at edge 3, so the
  -- skid buffer keeps only what the release path needs
  probe_t: record
    kind: kind_t;
    slot: slot_t;
  end;

  -- one lookup in flight; fields fill in as it moves down the pipeline
  stage_t: record
    valid: boolean;
    request: request_t;
    tags: tags_t;
    pending_way: way_mask_t;
    pending_miss: array [line_t] of boolean;
    outcome: outcome_t;
    way: way_t;
    tag_changed: way_mask_t;
    presence: presence_t;
    probe: boolean;
    probe_holders: holders_t;
    old_line: line_t;
    slot: slot_t;
    expected_tags: tags_t;
    expected_presence: presence_t;
  end;

var
  phase: boolean;
  queue: array [queue_index_t] of request_t;
  queue_count: queue_count_t;

  tag_macro: tags_t;
  presence_macro: presence_t;
  pending: array [slot_t] of slot_entry_t;
  skid: array [skid_index_t] of probe_t;
  skid_count: skid_count_t;

  stage1: stage_t;
  stage2: stage_t;
  stage3: stage_t;
  stage4: stage_t;

  architectural_tags: tags_t;
  architectural_presence: presence_t;

function word_of(w: way_t): word_t;
begin
  return w / 2;
end;

function same_word(v: way_t; w: way_t): boolean;
begin
  return v / 2 = w / 2;
end;

function no_holders(h: holders_t): boolean;
begin
  return forall c: core_t do !h[c] end;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- unpipelined lookup on a directory image

function find_hit(tags: tags_t; l: line_t): way_t;
begin
  for w: way_t do
    if tags[w].valid & tags[w].line = l then return w; end;
  end;
  error "no hit";
end;

function has_hit(tags: tags_t; l: line_t): boolean;
begin
  return exists w: way_t do tags[w].valid & tags[w].line = l end;
end;

function has_victim(pending_way: way_mask_t): boolean;
begin
  return exists w: way_t do !pending_way[w] end;
end;

function find_victim(tags: tags_t; pending_way: way_mask_t): way_t;
begin
  for w: way_t do
    if !pending_way[w] & !tags[w].valid then return w; end;
  end;
  for w: way_t do
    if !pending_way[w] & !tags[w].use then return w; end;
  end;
  for w: way_t do
    if !pending_way[w] then return w; end;
  end;
  error "no victim";
end;

function decide(tags: tags_t; s: stage_t): outcome_t;
begin
  if has_hit(tags, s.request.line) then
    if s.request.op = FILL & s.pending_way[find_hit(tags, s.request.line)] then return REPLAY; end;
    return HIT;
  end;
  if s.request.op = FILL then
    if s.pending_miss[s.request.line] | !has_victim(s.pending_way) then return REPLAY; end;
  end;
  return MISS;
end;

procedure touch(var tags: tags_t; w: way_t);
begin
  tags[w].use := true;
  for v: way_t do
    if v != w & same_word(v, w) then tags[v].use := false; end;
  end;
end;

-- tags and presence after the lookup, and the probe it makes
procedure apply(var tags: tags_t; var presence: presence_t; var s: stage_t);
var w: way_t;
begin
  s.probe := false;
  for c: core_t do s.probe_holders[c] := false; end;
  for v: way_t do s.tag_changed[v] := false; end;
  undefine s.old_line;

  switch s.request.op
  case FILL:
    w := s.way;
    if s.outcome = MISS then
      if tags[w].valid & !no_holders(presence[w]) then
        s.probe := true;
        s.probe_holders := presence[w];
        s.old_line := tags[w].line;
      end;
      tags[w].valid := true;
      tags[w].line := s.request.line;
      for c: core_t do presence[w][c] := false; end;
    end;
    presence[w][s.request.core] := true;
    touch(tags, w);
    for v: way_t do
      if same_word(v, w) then s.tag_changed[v] := true; end;
    end;

  case EVICT:
    if s.outcome = HIT then
      presence[s.way][s.request.core] := false;
    end;

  case OWN:
    s.probe := true;
    if s.outcome = HIT then
      s.probe_holders := presence[s.way];
      for c: core_t do presence[s.way][c] := false; end;
    end;
  end;
end;

function touches_presence(s: stage_t): boolean;
begin
  return s.request.op = FILL | s.outcome = HIT;
end;

function lookup_in_flight(): 0..4;
var n: 0..4;
begin
  n := 0;
  if stage1.valid then n := n + 1; end;
  if stage2.valid then n := n + 1; end;
  if stage3.valid then n := n + 1; end;
  return n;
end;

function free_slot_exists(): boolean;
begin
  return exists i: slot_t do !pending[i].valid end;
end;

startstate
begin
  phase := false;
  undefine queue;
  queue_count := 0;
  for w: way_t do
    tag_macro[w].valid := false;
    undefine tag_macro[w].line;
    tag_macro[w].use := false;
    for c: core_t do presence_macro[w][c] := false; end;
  end;
  architectural_tags := tag_macro;
  architectural_presence := presence_macro;
  for i: slot_t do
    undefine pending[i];
    pending[i].valid := false;
  end;
  undefine skid;
  skid_count := 0;
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  clear_stage(stage4);
end;

-- one call is one clock edge. The inputs of the cycle are an arriving
-- request, probe_ready and a release (release = SLOT_COUNT for none)
procedure cycle(arrive: boolean; request: request_t; probe_ready: boolean; release: release_t);
var
  tag_read: array [word_t] of boolean;
  tag_write: array [word_t] of boolean;
  presence_read: array [word_t] of boolean;
  presence_write: array [word_t] of boolean;
  next1: stage_t;
  next2: stage_t;
  next3: stage_t;
  next4: stage_t;
  reference: stage_t;
  popped: boolean;
  issue: boolean;
  tags: tags_t;
  presence: presence_t;
  slot: slot_t;
begin
  for m: word_t do
    tag_read[m] := false;
    tag_write[m] := false;
    presence_read[m] := false;
    presence_write[m] := false;
  end;
  popped := false;

  -- edge 5: presence write
  if stage4.valid then
    presence_write[word_of(stage4.way)] := true;
    for v: way_t do
      if same_word(v, stage4.way) then
        assert stage4.presence[v] = stage4.expected_presence[v] "presence write differs from the reference";
        presence_macro[v] := stage4.presence[v];
      end;
    end;
  end;

  -- edge 4: tag write, probe into the skid buffer
  clear_stage(next4);
  if stage3.valid then
    for v: way_t do
      if stage3.tag_changed[v] then tag_write[word_of(v)] := true; end;
    end;
    for v: way_t do
      if tag_write[word_of(v)] then
        assert stage3.tags[v] = stage3.expected_tags[v] "tag write differs from the reference";
        tag_macro[v] := stage3.tags[v];
      end;
    end;

    if stage3.probe then
      assert skid_count < SKID_DEPTH "skid buffer overflow";
      if stage3.request.op = OWN then
        skid[skid_count].kind := OWN_ROUND;
        skid[skid_count].slot := stage3.slot;
      else
        skid[skid_count].kind := BACK_INVALIDATE;
        undefine skid[skid_count].slot;
      end;
      skid_count := skid_count + 1;
    end;

    if touches_presence(stage3) then
      next4.valid := true;
      next4.way := stage3.way;
      next4.presence := stage3.presence;
      next4.expected_presence := stage3.expected_presence;
    end;
  end;

  -- edge 3: presence forwarding by way, holder update, tag write register
  clear_stage(next3);
  if stage2.valid then
    next3 := stage2;
    if stage4.valid & touches_presence(stage2) then
      if same_word(stage4.way, stage2.way) then
        next3.presence[stage4.way] := stage4.presence[stage4.way];
      end;
    end;
    tags := next3.tags;
    presence := next3.presence;
    apply(tags, presence, next3);
    next3.tags := tags;
    next3.presence := presence;
    assert next3.probe = stage2.probe & next3.probe_holders = stage2.probe_holders
      "probe differs from the reference";
    if next3.probe & next3.request.op = FILL then
      assert next3.old_line = stage2.old_line "probe line differs from the reference";
    end;
  end;

  -- edge 2: compare with tag forwarding, decide, presence read, pending allocation
  clear_stage(next2);
  if stage1.valid then
    next2 := stage1;
    if stage3.valid then
      for v: way_t do
        if stage3.tag_changed[v] then next2.tags[v] := stage3.tags[v]; end;
      end;
    end;

    next2.outcome := decide(next2.tags, next2);
    assert next2.outcome = decide(architectural_tags, next2) "lookup decision differs from the reference";

    if next2.outcome = REPLAY then
      clear_stage(next2);
    else
      popped := true;
      if next2.outcome = HIT then
        next2.way := find_hit(next2.tags, next2.request.line);
      elsif next2.request.op = FILL then
        next2.way := find_victim(next2.tags, next2.pending_way);
        assert !exists i: slot_t do pending[i].valid & pending[i].hit & pending[i].way = next2.way end
          "victim has an own round pending";
      end;

      if touches_presence(next2) then
        presence_read[word_of(next2.way)] := true;
        for v: way_t do
          if same_word(v, next2.way) then next2.presence[v] := presence_macro[v]; end;
        end;
      end;

      if next2.request.op = OWN then
        for i: slot_t do
          if !pending[i].valid then slot := i; end;
        end;
        next2.slot := slot;
        pending[slot].valid := true;
        pending[slot].hit := next2.outcome = HIT;
        if next2.outcome = HIT then
          pending[slot].way := next2.way;
        else
          pending[slot].line := next2.request.line;
        end;
        pending[slot].sent := false;
      end;

      reference := next2;
      tags := architectural_tags;
      presence := architectural_presence;
      apply(tags, presence, reference);
      architectural_tags := tags;
      architectural_presence := presence;
      next2.expected_tags := tags;
      next2.expected_presence := presence;
      next2.probe := reference.probe;
      next2.probe_holders := reference.probe_holders;
      if reference.probe & reference.request.op = FILL then
        next2.old_line := reference.old_line;
      else
        undefine next2.old_line;
      end;
      undefine next2.pending_way;
      undefine next2.pending_miss;

      -- keep only the word that this lookup writes
      for v: way_t do
        if !touches_presence(next2) | !same_word(v, next2.way) then
          undefine next2.tags[v];
          undefine next2.expected_tags[v];
          undefine next2.expected_presence[v];
        end;
      end;
    end;
  end;

  -- edge 1: issue from the queue head, tag read, pending search
  clear_stage(next1);
  issue := queue_count > 0 & !stage1.valid
           & (!ISSUE_ON_PHASE | phase)
           & skid_count + lookup_in_flight() < SKID_DEPTH
           & (queue[0].op != OWN | free_slot_exists());
  if issue then
    next1.valid := true;
    next1.request := queue[0];
    for m: word_t do tag_read[m] := true; end;
    next1.tags := tag_macro;
    for v: way_t do
      next1.pending_way[v] := exists i: slot_t do pending[i].valid & pending[i].hit & pending[i].way = v end;
    end;
    for l: line_t do
      next1.pending_miss[l] := exists i: slot_t do pending[i].valid & !pending[i].hit & pending[i].line = l end;
    end;
  end;

  -- single-port macros
  for m: word_t do
    assert !(tag_read[m] & tag_write[m]) "tag macro read and written in one cycle";
    assert !(presence_read[m] & presence_write[m]) "presence macro read and written in one cycle";
  end;

  -- queue, skid buffer and release
  if popped then
    for i: queue_index_t do
      if i + 1 < queue_count then queue[i] := queue[i + 1]; end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  if arrive then
    queue[queue_count] := request;
    queue_count := queue_count + 1;
  end;

  if probe_ready then
    if skid[0].kind = OWN_ROUND then
      pending[skid[0].slot].sent := true;
    end;
    for i: skid_index_t do
      if i + 1 < skid_count then skid[i] := skid[i + 1]; end;
    end;
    skid_count := skid_count - 1;
    undefine skid[skid_count];
  end;

  if release < SLOT_COUNT then
    undefine pending[release];
    pending[release].valid := false;
  end;

  stage1 := next1;
  stage2 := next2;
  stage3 := next3;
  stage4 := next4;
  phase := !phase;
end;

function release_allowed(release: release_t): boolean;
begin
  return release = SLOT_COUNT | (pending[release].valid & pending[release].sent);
end;

ruleset probe_ready: boolean; release: release_t do

  rule "idle cycle"
    release_allowed(release) & (!probe_ready | skid_count > 0)
  ==>
  var request: request_t;
  begin
    undefine request;
    cycle(false, request, probe_ready, release);
  end;

  ruleset op: op_t; line: line_t do
    rule "own cycle"
      op = OWN & queue_count < QUEUE_DEPTH & release_allowed(release) & (!probe_ready | skid_count > 0)
    ==>
    var request: request_t;
    begin
      request.op := OWN;
      undefine request.core;
      request.line := line;
      cycle(true, request, probe_ready, release);
    end;

    ruleset core: core_t do
      rule "core request cycle"
        op != OWN & queue_count < QUEUE_DEPTH & release_allowed(release) & (!probe_ready | skid_count > 0)
      ==>
      var request: request_t;
      begin
        request.op := op;
        request.core := core;
        request.line := line;
        cycle(true, request, probe_ready, release);
      end;
    end;
  end;

end;

invariant "releases kept"
  forall i: slot_t do
    pending[i].valid -> (pending[i].sent | exists k: skid_index_t do
      k < skid_count & skid[k].kind = OWN_ROUND & skid[k].slot = i end
      | (stage2.valid & stage2.request.op = OWN & stage2.slot = i)
      | (stage3.valid & stage3.request.op = OWN & stage3.slot = i)
      | (stage4.valid & stage4.request.op = OWN & stage4.slot = i))
  end;

liveness "drains"
  queue_count = 0 & skid_count = 0 & !stage1.valid & !stage2.valid & !stage3.valid & !stage4.valid
  & forall i: slot_t do !pending[i].valid end;
