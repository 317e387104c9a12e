-- Lookup pipeline of piculet_cgj, one rule firing per clk cycle

const
  WAYS: 2;
  GROUPS: 2;
  REGIONS: 3;
  SLOTS: 3;
  QUEUE_DEPTH: 1;

  -- traffic with the two-region write (the pipeline_probe run)
  MULTI_REGION: false;

  -- fixes, each of which can be switched off to show its counterexample
  LIST_FORWARD: true;
  SCOREBOARD_FORWARD: true;
  SCRUB_DROP: true;
  SCRUB_BEFORE_FREE: true;
  PROBE_COUNTS_REGIONS: true;

type
  way_t: 0..WAYS-1;
  group_t: 0..GROUPS-1;
  region_t: 0..REGIONS-1;
  slot_t: 0..SLOTS-1;
  ptr_t: 0..SLOTS;
  mask_t: 0..3;
  epoch_t: 0..3;
  age_t: 0..2;
  pass_t: enum { SINGLE, PROBE, WRITE };

  entry_t: record
    valid: boolean;
    region: region_t;
    group: group_t;
    epoch: epoch_t;
    mask: mask_t;
    ptr: slot_t;
  end;

  ways_t: array [way_t] of entry_t;

  op_t: record
    group: group_t;
    region: region_t;
    mask: mask_t;
    pass: pass_t;
    first: boolean;
  end;

  record_t: record
    used: boolean;
    group: group_t;
    epoch: epoch_t;
    region: region_t;
    mask: mask_t;
    way: way_t;
    prev: ptr_t;
    pred: ptr_t;
    live: boolean;
  end;

  closed_t: record
    valid: boolean;
    group: group_t;
    epoch: epoch_t;
    tail: ptr_t;
    walked: boolean;
  end;

  scrub_t: record
    valid: boolean;
    slot: slot_t;
    group: group_t;
    epoch: epoch_t;
    read: boolean;
    age: age_t;
    match: boolean;
    hit: boolean;
  end;

  -- cycle 1 to 2. No memory is written in the cycle after a read, so the
  -- read data equals the memories at the start of cycle 2 and is not stored.
  stage1_t: record
    valid: boolean;
    op: op_t;
  end;

  -- cycle 2 to 3: the same after forwarding
  stage2_t: record
    valid: boolean;
    op: op_t;
    ways: ways_t;
    tail: ptr_t;
  end;

  -- cycle 3 to 4: scoreboard write-back and list write
  stage3_t: record
    valid: boolean;
    way: way_t;
    entry: entry_t;
    group: group_t;
    tail: slot_t;
  end;

var
  phase: 0..1;
  ways: ways_t;
  open_list: array [group_t] of ptr_t;
  store: array [slot_t] of record_t;

  -- epoch tagger flops
  open: array [group_t] of epoch_t;
  nonempty: array [group_t] of boolean;
  has_pending: array [group_t] of boolean;
  closing: array [group_t] of closed_t;
  queue: array [0..QUEUE_DEPTH-1] of closed_t;
  queue_count: 0..QUEUE_DEPTH;
  last_forced: group_t;
  forced_armed: boolean;

  stage1: stage1_t;
  stage2: stage2_t;
  stage3: stage3_t;
  move_valid: boolean;
  move_group: group_t;

  scrub: array [way_t] of scrub_t;
  walk_active: boolean;
  walk_group: group_t;
  walk_slot: ptr_t;

  -- two-region write in the ingress
  ingress_step: 0..3;
  probe_close: boolean;
  probe_claims: 0..2;
  first_slot: slot_t;

function mask_and(a: mask_t; b: mask_t): mask_t;
begin
  return (a % 2) * (b % 2) + 2 * ((a / 2) * (b / 2));
end;

function mask_or(a: mask_t; b: mask_t): mask_t;
begin
  return a + b - mask_and(a, b);
end;

function in_open_epoch(e: entry_t): boolean;
begin
  if !e.valid then
    return false;
  end;
  return e.epoch = open[e.group];
end;

function can_close(g: group_t): boolean;
begin
  return !has_pending[g] & (!closing[g].valid | queue_count < QUEUE_DEPTH);
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_closed(var c: closed_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_scrub(var s: scrub_t);
begin
  undefine s;
  s.valid := false;
end;

-- The closed epoch takes its list tail from the forwarded list of the
-- operation (own group) or from the list memory during the two stall cycles
-- (another group). The open list is cleared in the next cycle.
procedure close_group(g: group_t; tail: ptr_t);
var
  c: closed_t;
begin
  c.valid := true;
  c.group := g;
  c.epoch := open[g];
  c.tail := tail;
  c.walked := false;
  if !closing[g].valid then
    closing[g] := c;
  else
    queue[queue_count] := c;
    queue_count := queue_count + 1;
    has_pending[g] := true;
  end;
  open[g] := (open[g] + 1) % 4;
  nonempty[g] := false;
  move_valid := true;
  move_group := g;
end;

function free_slot(): ptr_t;
begin
  for s: slot_t do
    if !store[s].used then
      return s;
    end;
  end;
  return SLOTS;
end;

function free_count(): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if !store[s].used then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Atomic reference: the inputs that cycle 3 sees must equal the memories
-- with every earlier operation applied in full. The clock rule has already
-- done this cycle's write-back when it gets here.
procedure check_reference();
var
  arch: ways_t;
  tail: ptr_t;
  g: group_t;
begin
  arch := ways;
  g := stage2.op.group;
  tail := open_list[g];
  for w: way_t do
    assert in_open_epoch(stage2.ways[w]) = in_open_epoch(arch[w]) "cycle 3 sees a way that differs from the atomic reference";
    if in_open_epoch(arch[w]) then
      assert stage2.ways[w].region = arch[w].region & stage2.ways[w].group = arch[w].group
        & stage2.ways[w].mask = arch[w].mask & stage2.ways[w].ptr = arch[w].ptr
        "cycle 3 sees an entry that differs from the atomic reference";
    end;
  end;
  assert stage2.tail = tail "cycle 3 sees a list tail that differs from the atomic reference";
end;

-- Cycle 3 decision. done stays false while the operation has to wait.
procedure decide(var done: boolean; var evicted: boolean);
var
  g: group_t;
  r: region_t;
  m: mask_t;
  hit: boolean;
  hit_way: way_t;
  way: way_t;
  found: boolean;
  victim: boolean;
  h: group_t;
  slot: ptr_t;
  e: entry_t;
  closed_now: boolean;
  close_own: boolean;
  own: 0..WAYS+2;
  need: 1..2;
begin
  done := false;
  closed_now := false;
  close_own := false;
  evicted := false;
  g := stage2.op.group;
  r := stage2.op.region;
  m := stage2.op.mask;

  -- match
  hit := false;
  for w: way_t do
    if in_open_epoch(stage2.ways[w]) then
      if stage2.ways[w].group = g & stage2.ways[w].region = r then
        hit := true;
        hit_way := w;
      end;
    end;
  end;

  -- probe pass: look up without recording
  if stage2.op.pass = PROBE then
    if stage2.op.first then
      probe_close := false;
      probe_claims := 0;
    end;
    if hit then
      e := stage2.ways[hit_way];
      if mask_and(e.mask, m) != 0 & mask_and(m, e.mask) != e.mask then
        probe_close := true;
      end;
    else
      own := 0;
      for w: way_t do
        if in_open_epoch(stage2.ways[w]) then
          if stage2.ways[w].group = g then
            own := own + 1;
          end;
        end;
      end;
      -- An earlier region of the write that has no entry will take a way of
      -- this set before this region is recorded.
      if PROBE_COUNTS_REGIONS then
        own := own + probe_claims;
      end;
      if own = WAYS then
        probe_close := true;
      end;
      probe_claims := probe_claims + 1;
    end;
    done := true;
    return;
  end;

  -- partial overlap, or a close that the probe found, closes the own epoch first
  if hit then
    e := stage2.ways[hit_way];
    if mask_and(e.mask, m) != 0 & mask_and(m, e.mask) != e.mask then
      close_own := true;
    end;
  end;
  if stage2.op.pass = WRITE & stage2.op.first then
    if probe_close & nonempty[g] then
      close_own := true;
    end;
  end;
  if close_own then
    if !can_close(g) then
      return;
    end;
    close_group(g, stage2.tail);
    stage2.tail := SLOTS;
    closed_now := true;
    hit := false;
  end;

  -- way for a new entry, with eviction on a full set
  if !hit then
    found := false;
    for w: way_t do
      if !found & !in_open_epoch(stage2.ways[w]) then
        found := true;
        way := w;
      end;
    end;
    if !found then
      victim := false;
      for w: way_t do
        if !victim & stage2.ways[w].group != g then
          victim := true;
          way := w;
        end;
      end;
      if victim then
        h := stage2.ways[way].group;
        if !can_close(h) then
          return;
        end;
        close_group(h, open_list[h]);
        closed_now := true;
        evicted := true;
      else
        if !can_close(g) then
          return;
        end;
        close_group(g, stage2.tail);
        stage2.tail := SLOTS;
        closed_now := true;
        way := 0;
      end;
    end;
  else
    way := hit_way;
  end;

  -- store full: round-robin close of the next non-empty open epoch. The first
  -- region of a two-region write needs a slot for each region.
  need := 1;
  if stage2.op.pass = WRITE & stage2.op.first then
    need := 2;
  end;
  if free_count() < need then
    if forced_armed & !closed_now then
      found := false;
      h := last_forced;
      for k: group_t do
        if !found then
          h := (h + 1) % GROUPS;
          found := nonempty[h];
        end;
      end;
      if found & can_close(h) then
        if h = g then
          close_group(g, stage2.tail);
          stage2.tail := SLOTS;
        else
          close_group(h, open_list[h]);
        end;
        last_forced := h;
        forced_armed := false;
      end;
    end;
    return;
  end;

  -- record
  slot := free_slot();
  if stage2.op.pass = WRITE then
    if stage2.op.first then
      first_slot := slot;
    else
      assert store[first_slot].used & store[first_slot].epoch = open[g] "write split over two epochs";
      undefine first_slot;
      undefine probe_close;
      undefine probe_claims;
    end;
  end;
  store[slot].used := true;
  store[slot].group := g;
  store[slot].epoch := open[g];
  store[slot].region := r;
  store[slot].mask := m;
  store[slot].way := way;
  store[slot].prev := stage2.tail;
  store[slot].pred := SLOTS;
  store[slot].live := true;

  e.valid := true;
  e.region := r;
  e.group := g;
  e.epoch := open[g];
  e.ptr := slot;
  if hit then
    if mask_and(stage2.ways[way].mask, m) = 0 then
      store[slot].pred := stage2.ways[way].ptr;
      e.mask := mask_or(stage2.ways[way].mask, m);
    else
      store[stage2.ways[way].ptr].live := false;
      e.mask := m;
    end;
  else
    e.mask := m;
  end;
  nonempty[g] := true;

  stage3.valid := true;
  stage3.way := way;
  stage3.entry := e;
  stage3.group := g;
  stage3.tail := slot;
  done := true;
end;

function scrub_pending(g: group_t; e: epoch_t): boolean;
begin
  for w: way_t do
    if scrub[w].valid then
      if scrub[w].group = g & scrub[w].epoch = e then
        return true;
      end;
    end;
  end;
  return false;
end;

-- State reduction. Only differences between the epoch values of one group
-- matter, so they are shifted until the group's oldest live epoch is 0.
procedure shift_entry(var e: entry_t; g: group_t; k: epoch_t);
begin
  if e.valid then
    if e.group = g then
      e.epoch := (e.epoch + 4 - k) % 4;
    end;
  end;
end;

procedure normalize();
var
  k: epoch_t;
begin
  for g: group_t do
    if closing[g].valid then
      k := closing[g].epoch;
    elsif has_pending[g] then
      k := (open[g] + 3) % 4;
    else
      k := open[g];
    end;
    if k != 0 then
      open[g] := (open[g] + 4 - k) % 4;
      if closing[g].valid then
        closing[g].epoch := (closing[g].epoch + 4 - k) % 4;
      end;
      for q: 0..QUEUE_DEPTH-1 do
        if q < queue_count then
          if queue[q].group = g then
            queue[q].epoch := (queue[q].epoch + 4 - k) % 4;
          end;
        end;
      end;
      for s: slot_t do
        if store[s].used then
          if store[s].group = g then
            store[s].epoch := (store[s].epoch + 4 - k) % 4;
          end;
        end;
      end;
      for w: way_t do
        shift_entry(ways[w], g, k);
        if stage2.valid then
          shift_entry(stage2.ways[w], g, k);
        end;
        if scrub[w].valid then
          if scrub[w].group = g then
            scrub[w].epoch := (scrub[w].epoch + 4 - k) % 4;
          end;
        end;
      end;
      if stage3.valid then
        shift_entry(stage3.entry, g, k);
      end;
    end;
  end;
end;

startstate "reset"
begin
  phase := 0;
  for w: way_t do
    clear_entry(ways[w]);
    clear_scrub(scrub[w]);
  end;
  for s: slot_t do
    undefine store[s];
    store[s].used := false;
  end;
  for g: group_t do
    open_list[g] := SLOTS;
    open[g] := 0;
    nonempty[g] := false;
    has_pending[g] := false;
    clear_closed(closing[g]);
  end;
  for q: 0..QUEUE_DEPTH-1 do
    clear_closed(queue[q]);
  end;
  queue_count := 0;
  last_forced := GROUPS - 1;
  forced_armed := true;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine stage3;
  stage3.valid := false;
  move_valid := false;
  undefine move_group;
  walk_active := false;
  undefine walk_group;
  undefine walk_slot;
  ingress_step := 0;
  undefine probe_close;
  undefine probe_claims;
  undefine first_slot;
end;

-- Commands offered. Choice 0 offers none. Choices 1 to 6 offer a write of
-- group 0 to region (c - 1) / 3 with mask (c - 1) % 3 + 1, choice 7 a write of
-- group 1 that covers region 0 and choice 8 one of group 0 that covers
-- region 2. Choice 9 is a write of group 0 from the last sector of region 0
-- into the first of region 1. With the two-region write, group 0 does not
-- write the whole of region 0 or 1, which keeps the run within the time bound.
function offered(choice: 0..9): boolean;
begin
  if MULTI_REGION then
    return choice != 3 & choice != 6;
  else
    return choice < 8;
  end;
end;

-- One clk cycle. After choice 9 the ingress issues the rest of the probe pass
-- and the write pass (ingress_step 1 to 3) on the next issue slots.
ruleset choice: 0..9 do
  rule "clock"
    offered(choice) & (choice = 0 | phase = 0 & ingress_step = 0)
  ==>
  var
    done: boolean;
    evicted: boolean;
    issue: boolean;
    old3: stage3_t;
    read_ways: ways_t;
    read_list: array [group_t] of ptr_t;
    busy: array [way_t] of boolean;
    x: slot_t;
    w: way_t;
  begin
    old3 := stage3;
    read_ways := ways;
    read_list := open_list;
    undefine stage3;
    stage3.valid := false;
    for v: way_t do
      busy[v] := false;
    end;

    -- cycle 4: write-back, after any list move of the cycle before
    if move_valid then
      open_list[move_group] := SLOTS;
      move_valid := false;
      undefine move_group;
    end;
    if old3.valid then
      ways[old3.way] := old3.entry;
      open_list[old3.group] := old3.tail;
      busy[old3.way] := true;
      for v: way_t do
        if scrub[v].valid & scrub[v].read & v = old3.way then
          scrub[v].hit := true;
        end;
      end;
    end;

    -- cycle 3: decision on the issue phase, so that every stall is even
    issue := phase = 0;
    if stage2.valid & phase = 0 then
      check_reference();
      decide(done, evicted);
      if done then
        undefine stage2;
        stage2.valid := false;
      end;
      if !done | evicted then
        issue := false;
      end;
    end;
    -- cycle 2: read data registered, with the previous write-back forwarded
    if stage1.valid then
      assert !stage2.valid "cycle 2 overruns a waiting operation";
      stage2.valid := true;
      stage2.op := stage1.op;
      stage2.ways := read_ways;
      stage2.tail := read_list[stage1.op.group];
      if old3.valid then
        if SCOREBOARD_FORWARD then
          stage2.ways[old3.way] := old3.entry;
        end;
        if LIST_FORWARD & old3.group = stage1.op.group then
          stage2.tail := old3.tail;
        end;
      end;
      undefine stage1;
      stage1.valid := false;
    end;

    -- cycle 1: issue reads every way and the open list
    if issue & !stage2.valid & (choice != 0 | ingress_step != 0) then
      stage1.valid := true;
      stage1.op.pass := SINGLE;
      stage1.op.first := true;
      if ingress_step != 0 then
        stage1.op.group := 0;
        stage1.op.region := ingress_step % 2;
        stage1.op.mask := 2 - ingress_step % 2;
        if ingress_step = 1 then
          stage1.op.pass := PROBE;
          stage1.op.first := false;
        else
          stage1.op.pass := WRITE;
          stage1.op.first := ingress_step = 2;
        end;
        ingress_step := (ingress_step + 1) % 4;
      elsif choice = 9 then
        stage1.op.group := 0;
        stage1.op.region := 0;
        stage1.op.mask := 2;
        stage1.op.pass := PROBE;
        ingress_step := 1;
      elsif choice = 8 then
        stage1.op.group := 0;
        stage1.op.region := 2;
        stage1.op.mask := 3;
      elsif choice = 7 then
        stage1.op.group := 1;
        stage1.op.region := 0;
        stage1.op.mask := 3;
      else
        stage1.op.group := 0;
        stage1.op.region := (choice - 1) / 3;
        stage1.op.mask := (choice - 1) % 3 + 1;
      end;
      for v: way_t do
        busy[v] := true;
      end;
    end;

    -- scrubs use the cycles that the lookup leaves free
    for v: way_t do
      if scrub[v].valid & !busy[v] then
        if !scrub[v].read then
          scrub[v].read := true;
          scrub[v].age := 0;
          scrub[v].hit := false;
          scrub[v].match := ways[v].valid;
          if ways[v].valid then
            scrub[v].match := ways[v].ptr = scrub[v].slot & ways[v].group = scrub[v].group
              & ways[v].epoch = scrub[v].epoch;
          end;
        elsif scrub[v].age = 2 then
          if !(SCRUB_DROP & scrub[v].hit) & scrub[v].match then
            assert !in_open_epoch(ways[v]) "scrub erased a live entry";
            clear_entry(ways[v]);
          end;
          clear_scrub(scrub[v]);
        end;
      end;
      if scrub[v].valid & scrub[v].read & scrub[v].age < 2 then
        scrub[v].age := scrub[v].age + 1;
      end;
    end;

    -- release walk, one record per cycle
    if walk_active then
      x := walk_slot;
      w := store[x].way;
      if !scrub[w].valid then
        scrub[w].valid := true;
        scrub[w].slot := x;
        scrub[w].group := store[x].group;
        scrub[w].epoch := store[x].epoch;
        scrub[w].read := false;
        undefine scrub[w].age;
        undefine scrub[w].match;
        undefine scrub[w].hit;
        walk_slot := store[x].prev;
        if walk_slot = SLOTS then
          closing[walk_group].walked := true;
          walk_active := false;
          undefine walk_group;
          undefine walk_slot;
        end;
      end;
    end;

    phase := 1 - phase;
    normalize();
  end;
end;

-- Completions and the link are not modelled here, so a closed epoch may
-- start its release, and the link may take its commit, at any time.
ruleset g: group_t do
  rule "release starts"
    closing[g].valid & !closing[g].walked & !walk_active
  ==>
  begin
    assert closing[g].tail != SLOTS "closed epoch without records";
    walk_active := true;
    walk_group := g;
    walk_slot := closing[g].tail;
  end;

  rule "link takes the commit"
    closing[g].valid & closing[g].walked
    & (!SCRUB_BEFORE_FREE | !scrub_pending(g, closing[g].epoch))
  ==>
  begin
    for s: slot_t do
      if store[s].used then
        if store[s].group = g & store[s].epoch = closing[g].epoch then
          undefine store[s];
          store[s].used := false;
        end;
      end;
    end;
    clear_closed(closing[g]);
    if queue_count > 0 then
      if queue[0].group = g then
        closing[g] := queue[0];
        has_pending[g] := false;
        clear_closed(queue[0]);
        queue_count := 0;
      end;
    end;
    forced_armed := true;
    normalize();
  end;
end;

-- Invariants

function killed(x: slot_t): boolean;
var
  dead: array [slot_t] of boolean;
begin
  for s: slot_t do
    dead[s] := store[s].used & !store[s].live;
  end;
  for i: slot_t do
    for s: slot_t do
      if dead[s] & store[s].pred != SLOTS then
        dead[store[s].pred] := true;
      end;
    end;
  end;
  return dead[x];
end;

function list_matches(g: group_t; e: epoch_t; tail: ptr_t): boolean;
var
  seen: array [slot_t] of boolean;
  p: ptr_t;
begin
  for s: slot_t do
    seen[s] := false;
  end;
  p := tail;
  for i: slot_t do
    if p != SLOTS then
      if !store[p].used | seen[p] then
        return false;
      end;
      seen[p] := true;
      p := store[p].prev;
    end;
  end;
  if p != SLOTS then
    return false;
  end;
  for s: slot_t do
    if store[s].used then
      if (store[s].group = g & store[s].epoch = e) != seen[s] then
        return false;
      end;
    elsif seen[s] then
      return false;
    end;
  end;
  return true;
end;

invariant "no two live records of one epoch overlap"
  forall a: slot_t do
    forall b: slot_t do
      (a < b & store[a].used & store[b].used) ->
      (store[a].group != store[b].group | store[a].epoch != store[b].epoch
       | store[a].region != store[b].region | killed(a) | killed(b)
       | mask_and(store[a].mask, store[b].mask) = 0)
    end
  end;

invariant "every closed epoch's list holds exactly its records"
  forall g: group_t do
    closing[g].valid -> list_matches(g, closing[g].epoch, closing[g].tail)
  end;

invariant "every open epoch's list holds exactly its records"
  (!stage3.valid & !move_valid) ->
  forall g: group_t do
    list_matches(g, open[g], open_list[g])
  end;

invariant "every open-epoch entry points to its last writer"
  forall w: way_t do
    (in_open_epoch(ways[w]) & !(stage3.valid & stage3.way = w)) ->
    (store[ways[w].ptr].used & store[ways[w].ptr].group = ways[w].group
     & store[ways[w].ptr].epoch = ways[w].epoch & store[ways[w].ptr].region = ways[w].region
     & store[ways[w].ptr].way = w)
  end;
