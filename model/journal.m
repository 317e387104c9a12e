-- Journal protocol of piculet_cgj: epochs, completions, release, link and resets

const
  GROUPS: 2;
  SLOTS: 2;
  REGIONS: 2;
  QUEUE_DEPTH: 1;
  LIMIT_GROUP0: 0;
  LIMIT_GROUP1: 1;
  FIFO_DEPTH: 1;
  CLK_RESETS: 2;
  LINK_RESETS: 2;

  -- The 4-bit generation and its 15-reset limit are scaled down to 2 bits
  -- and 3 resets. Only the generation difference modulo GENERATIONS matters.
  GENERATIONS: 4;
  MEDIA_SPAN: 3;

  -- fixes, each of which can be switched off to show its counterexample
  PROBE_FIRST: true;
  PENDING_FIRST: true;
  ROUND_ROBIN_CLOSE: true;
  HOLD_COMMIT_COUNT: true;
  MARKER_HELD: true;

type
  group_t: 0..GROUPS-1;
  slot_t: 0..SLOTS-1;
  ptr_t: 0..SLOTS;
  region_t: 0..REGIONS-1;
  sector_t: 0..1;
  mask_t: 0..3;
  epoch_t: 0..3;
  seq_t: 0..3;
  count_t: 0..3;
  records_t: 0..SLOTS;
  age_t: 0..MEDIA_SPAN;
  sent_t: 0..GROUPS;
  incarnation_t: 0..CLK_RESETS + 1;
  slotset_t: array [slot_t] of boolean;
  decision_t: enum { NEW, ADD, COALESCE, PARTIAL };
  kind_t: enum { KIND_RECORD, KIND_RECORD_COMMIT, KIND_COMMIT, KIND_MARKER };
  phase_t: enum { WAITING, WALKING, SENT };
  marker_t: enum { IDLE, READY, ON_LINK };

  record_t: record
    used: boolean;
    group: group_t;
    epoch: epoch_t;
    region: region_t;
    mask: mask_t;
    prev: ptr_t;
    pred: ptr_t;
    live: boolean;
    outstanding: boolean;
  end;

  entry_t: record
    valid: boolean;
    mask: mask_t;
    ptr: slot_t;
  end;

  -- closed epoch, in the closing slot or the pending queue
  closed_t: record
    valid: boolean;
    group: group_t;
    epoch: epoch_t;
    tail: ptr_t;
    outstanding: records_t;
    seq: seq_t;
    phase: phase_t;
    expect: slotset_t;
    taken: boolean;
  end;

  group_state_t: record
    open: epoch_t;
    tail: ptr_t;
    records: records_t;
    outstanding: records_t;
    seq: seq_t;
    has_pending: boolean;
    writer: array [region_t] of array [sector_t] of ptr_t;
  end;

  command_t: record
    is_close: boolean;
    group: group_t;
    ops: 1..2;
    region: array [0..1] of region_t;
    mask: array [0..1] of mask_t;
    next: 0..2;
    first_epoch: epoch_t;
  end;

  word_t: record
    kind: kind_t;
    slot: slot_t;
    group: group_t;
    epoch: epoch_t;
    region: region_t;
    mask: mask_t;
    seq: seq_t;
    expect: slotset_t;
    incarnation: incarnation_t;
  end;

  completion_t: record
    current: boolean;
    stale_age: age_t;
  end;

var
  -- clk domain
  store: array [slot_t] of record_t;
  -- Only the open epoch's entries are kept. The pipeline model covers the
  -- scrubs that remove a closed epoch's entries.
  entry: array [group_t] of array [region_t] of entry_t;
  grp: array [group_t] of group_state_t;
  closing: array [group_t] of closed_t;
  queue: array [0..QUEUE_DEPTH-1] of closed_t;
  queue_count: 0..QUEUE_DEPTH;
  last_forced: group_t;
  forced_armed: boolean;
  waiting: boolean;
  command: command_t;
  walk_active: boolean;
  walk_group: group_t;
  walk_slot: ptr_t;
  marker: marker_t;
  sent: array [0..GROUPS] of sent_t;
  sent_count: 0..GROUPS+1;
  commits_freed: count_t;

  -- link
  fifo: array [0..FIFO_DEPTH-1] of word_t;
  fifo_count: 0..FIFO_DEPTH;
  link_reset: boolean;
  flush_pending: boolean;
  commits_taken: count_t;

  -- media path, one current and one stale completion per slot
  media: array [slot_t] of completion_t;

  -- remote site
  expected: array [group_t] of seq_t;
  applied_in: array [group_t] of incarnation_t;
  partial_valid: boolean;
  partial_group: group_t;
  partial_epoch: epoch_t;
  partial_slots: slotset_t;
  partial_mask: array [region_t] of mask_t;

  -- checking only
  incarnation: incarnation_t;
  clk_resets_left: 0..CLK_RESETS;
  link_resets_left: 0..LINK_RESETS;

-- mask arithmetic on two sectors
function mask_and(a: mask_t; b: mask_t): mask_t;
begin
  return (a % 2) * (b % 2) + 2 * ((a / 2) * (b / 2));
end;

function mask_or(a: mask_t; b: mask_t): mask_t;
begin
  return a + b - mask_and(a, b);
end;

function has_sector(m: mask_t; i: sector_t): boolean;
begin
  if i = 0 then
    return m % 2 = 1;
  else
    return m / 2 = 1;
  end;
end;

function decide(g: group_t; r: region_t; m: mask_t): decision_t;
var
  e: entry_t;
begin
  e := entry[g][r];
  if !e.valid then
    return NEW;
  elsif mask_and(e.mask, m) = 0 then
    return ADD;
  elsif mask_and(m, e.mask) = e.mask then
    return COALESCE;
  else
    return PARTIAL;
  end;
end;

function descriptor_limit(g: group_t): records_t;
begin
  if g = 0 then
    return LIMIT_GROUP0;
  else
    return LIMIT_GROUP1;
  end;
end;

function free_slots(): records_t;
var
  n: records_t;
begin
  n := 0;
  for s: slot_t do
    if !store[s].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free(): slot_t;
begin
  for s: slot_t do
    if !store[s].used then
      return s;
    end;
  end;
  error "no free slot";
  return 0;
end;

function link_up(): boolean;
begin
  return !link_reset & !flush_pending;
end;

-- A group whose pending epoch still waits in the shared queue must not put a
-- newer epoch into its free closing slot, or the two would leave out of order.
function can_close(g: group_t): boolean;
begin
  if PENDING_FIRST then
    return !grp[g].has_pending & (!closing[g].valid | queue_count < QUEUE_DEPTH);
  else
    return !closing[g].valid | (!grp[g].has_pending & queue_count < QUEUE_DEPTH);
  end;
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

procedure clear_record(var r: record_t);
begin
  undefine r;
  r.used := false;
end;

procedure open_group(g: group_t);
begin
  grp[g].tail := SLOTS;
  grp[g].records := 0;
  grp[g].outstanding := 0;
  for r: region_t do
    for i: sector_t do
      grp[g].writer[r][i] := SLOTS;
    end;
  end;
end;

procedure close_epoch(g: group_t);
var
  c: closed_t;
begin
  c.valid := true;
  c.group := g;
  c.epoch := grp[g].open;
  c.tail := grp[g].tail;
  c.outstanding := grp[g].outstanding;
  c.seq := grp[g].seq;
  c.phase := WAITING;
  c.taken := false;
  for s: slot_t do
    c.expect[s] := false;
  end;
  for r: region_t do
    for i: sector_t do
      if grp[g].writer[r][i] != SLOTS then
        c.expect[grp[g].writer[r][i]] := true;
      end;
    end;
  end;

  if !closing[g].valid then
    closing[g] := c;
  else
    queue[queue_count] := c;
    queue_count := queue_count + 1;
    grp[g].has_pending := true;
  end;

  for r: region_t do
    clear_entry(entry[g][r]);
  end;
  grp[g].open := (grp[g].open + 1) % 4;
  grp[g].seq := (grp[g].seq + 1) % 4;
  open_group(g);
end;

procedure record_op(g: group_t; r: region_t; m: mask_t);
var
  s: slot_t;
  d: decision_t;
  e: epoch_t;
begin
  d := decide(g, r, m);
  assert d != PARTIAL "partial overlap reached the record stage";
  s := first_free();
  e := grp[g].open;
  store[s].used := true;
  store[s].group := g;
  store[s].epoch := e;
  store[s].region := r;
  store[s].mask := m;
  store[s].prev := grp[g].tail;
  store[s].pred := SLOTS;
  store[s].live := true;
  store[s].outstanding := true;

  switch d
  case NEW:
    entry[g][r].valid := true;
    entry[g][r].mask := m;
  case ADD:
    store[s].pred := entry[g][r].ptr;
    entry[g][r].mask := mask_or(entry[g][r].mask, m);
  case COALESCE:
    store[entry[g][r].ptr].live := false;
    entry[g][r].mask := m;
  end;
  entry[g][r].ptr := s;

  grp[g].tail := s;
  grp[g].records := grp[g].records + 1;
  grp[g].outstanding := grp[g].outstanding + 1;
  for i: sector_t do
    if has_sector(m, i) then
      grp[g].writer[r][i] := s;
    end;
  end;

  assert !media[s].current "journal word sent for a slot whose completion is still due";
  media[s].current := true;
end;

-- Store-full close. One close is made per shortage, and another only after a
-- slot has been freed.
procedure force_close(g: group_t);
var
  h: group_t;
  found: boolean;
begin
  if forced_armed then
    found := false;
    if ROUND_ROBIN_CLOSE then
      h := last_forced;
      for k: group_t do
        if !found then
          h := (h + 1) % GROUPS;
          if grp[h].records > 0 then
            found := true;
          end;
        end;
      end;
    else
      h := g;
      found := grp[g].records > 0;
    end;
    if found & can_close(h) then
      close_epoch(h);
      last_forced := h;
      forced_armed := false;
    end;
  end;
end;

-- One attempt at the waiting command; done is set when it has been taken in full.
procedure attempt(var done: boolean);
var
  g: group_t;
  partial: boolean;
  need: 0..2;
  first: 0..1;
  last: 0..1;
begin
  done := false;
  g := command.group;

  if command.is_close then
    if grp[g].records = 0 then
      done := true;
    elsif can_close(g) then
      close_epoch(g);
      done := true;
    end;
    return;
  end;

  first := command.next;
  if PROBE_FIRST then
    last := command.ops - 1;
  else
    last := command.next;
  end;
  partial := false;
  for i := first to last do
    if decide(g, command.region[i], command.mask[i]) = PARTIAL then
      partial := true;
    end;
  end;
  if partial then
    if !can_close(g) then
      return;
    end;
    close_epoch(g);
  end;

  need := last - first + 1;
  if descriptor_limit(g) > 0 & grp[g].records > 0 & grp[g].records + need > descriptor_limit(g) & first = 0 then
    if !can_close(g) then
      return;
    end;
    close_epoch(g);
  end;

  if free_slots() < need then
    force_close(g);
    return;
  end;

  for i := first to last do
    if command.next = 0 then
      command.first_epoch := grp[g].open;
    else
      assert command.first_epoch = grp[g].open "write split over two epochs";
    end;
    record_op(g, command.region[i], command.mask[i]);
    command.next := command.next + 1;
  end;
  done := command.next = command.ops;
end;

procedure push_word(w: word_t);
begin
  assert fifo_count < FIFO_DEPTH "link FIFO overflow";
  fifo[fifo_count] := w;
  fifo_count := fifo_count + 1;
end;

procedure empty_fifo();
begin
  for i: 0..FIFO_DEPTH-1 do
    undefine fifo[i];
  end;
  fifo_count := 0;
end;

procedure drop_partial();
begin
  partial_valid := false;
  undefine partial_group;
  undefine partial_epoch;
  for s: slot_t do
    partial_slots[s] := false;
  end;
  for r: region_t do
    partial_mask[r] := 0;
  end;
end;

procedure reset_clk_domain();
begin
  for s: slot_t do
    clear_record(store[s]);
  end;
  for g: group_t do
    for r: region_t do
      clear_entry(entry[g][r]);
    end;
    grp[g].open := 0;
    grp[g].seq := 0;
    grp[g].has_pending := false;
    open_group(g);
    clear_closed(closing[g]);
  end;
  for q: 0..QUEUE_DEPTH-1 do
    clear_closed(queue[q]);
  end;
  queue_count := 0;
  last_forced := GROUPS - 1;
  forced_armed := true;
  waiting := false;
  undefine command;
  walk_active := false;
  undefine walk_group;
  undefine walk_slot;
  marker := READY;
  undefine sent;
  sent_count := 0;
  commits_freed := 0;
  incarnation := incarnation + 1;
end;

-- State reduction. Only differences between epoch values, between sequence
-- numbers and between the two commit counts matter, so each is shifted to
-- start at 0. Sequence numbers are left alone while a reset marker is due,
-- because the marker and the clk reset both restart them at 0.
procedure normalize();
var
  k: epoch_t;
  j: seq_t;
begin
  for g: group_t do
    if closing[g].valid then
      k := closing[g].epoch;
    elsif grp[g].has_pending then
      k := (grp[g].open + 3) % 4;
    else
      k := grp[g].open;
    end;
    if k != 0 then
      grp[g].open := (grp[g].open + 4 - k) % 4;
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
      for i: 0..FIFO_DEPTH-1 do
        if i < fifo_count then
          if fifo[i].kind != KIND_MARKER then
            if fifo[i].group = g then
              fifo[i].epoch := (fifo[i].epoch + 4 - k) % 4;
            end;
          end;
        end;
      end;
      if partial_valid then
        if partial_group = g then
          partial_epoch := (partial_epoch + 4 - k) % 4;
        end;
      end;
      if waiting then
        if command.group = g & command.next > 0 then
          command.first_epoch := (command.first_epoch + 4 - k) % 4;
        end;
      end;
    end;

    j := expected[g];
    if marker = IDLE & !flush_pending & j != 0 then
      expected[g] := 0;
      grp[g].seq := (grp[g].seq + 4 - j) % 4;
      if closing[g].valid then
        closing[g].seq := (closing[g].seq + 4 - j) % 4;
      end;
      for q: 0..QUEUE_DEPTH-1 do
        if q < queue_count then
          if queue[q].group = g then
            queue[q].seq := (queue[q].seq + 4 - j) % 4;
          end;
        end;
      end;
      for i: 0..FIFO_DEPTH-1 do
        if i < fifo_count then
          if fifo[i].kind = KIND_RECORD_COMMIT | fifo[i].kind = KIND_COMMIT then
            if fifo[i].group = g then
              fifo[i].seq := (fifo[i].seq + 4 - j) % 4;
            end;
          end;
        end;
      end;
    end;
  end;

  if HOLD_COMMIT_COUNT & commits_freed = commits_taken then
    commits_freed := 0;
    commits_taken := 0;
  end;
end;

startstate "power-up"
begin
  incarnation := 0;
  reset_clk_domain();
  empty_fifo();
  link_reset := false;
  flush_pending := false;
  commits_taken := 0;
  for s: slot_t do
    media[s].current := false;
    media[s].stale_age := 0;
  end;
  for g: group_t do
    expected[g] := 0;
    applied_in[g] := incarnation;
  end;
  drop_partial();
  clk_resets_left := CLK_RESETS;
  link_resets_left := LINK_RESETS;
end;

-- Command port

-- Shapes 0 to 5 write one region (region shape / 3, mask shape % 3 + 1),
-- shape 6 crosses from region 0 into region 1 and shape 7 is a close packet.
-- Group 0 sends every shape. Group 1 only writes region 0 in full and closes.
ruleset g: group_t; shape: 0..7 do
  rule "command"
    !waiting & !flush_pending & (g = 0 & shape != 3 & shape != 4 | shape = 2 | shape = 7)
  ==>
  var
    done: boolean;
  begin
    undefine command;
    command.group := g;
    command.next := 0;
    command.is_close := shape = 7;
    if shape < 6 then
      command.ops := 1;
      command.region[0] := shape / 3;
      command.mask[0] := shape % 3 + 1;
    elsif shape = 6 then
      command.ops := 2;
      command.region[0] := 0;
      command.region[1] := 1;
      command.mask[0] := 2;
      command.mask[1] := 1;
    end;
    attempt(done);
    if done then
      undefine command;
    else
      waiting := true;
    end;
    normalize();
  end;
end;

rule "retry waiting command"
  waiting
==>
var
  done: boolean;
begin
  attempt(done);
  if done then
    waiting := false;
    undefine command;
  end;
  normalize();
end;

-- Completions

function count_completion(g: group_t; e: epoch_t): boolean;
begin
  if grp[g].open = e then
    assert grp[g].outstanding > 0 "open epoch completion count underflow";
    grp[g].outstanding := grp[g].outstanding - 1;
    return true;
  end;
  if closing[g].valid & closing[g].epoch = e then
    assert closing[g].outstanding > 0 "closing epoch completion count underflow";
    closing[g].outstanding := closing[g].outstanding - 1;
    return true;
  end;
  for q: 0..QUEUE_DEPTH-1 do
    if q < queue_count then
      if queue[q].group = g & queue[q].epoch = e then
        assert queue[q].outstanding > 0 "pending epoch completion count underflow";
        queue[q].outstanding := queue[q].outstanding - 1;
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset s: slot_t do
  rule "completion"
    media[s].current
  ==>
  var
    counted: boolean;
  begin
    assert store[s].used & store[s].outstanding "completion for a slot that is not outstanding";
    store[s].outstanding := false;
    counted := count_completion(store[s].group, store[s].epoch);
    assert counted "completion names no live epoch";
    media[s].current := false;
  end;

  rule "failing completion"
    media[s].current
  ==>
  begin
    assert store[s].used & store[s].outstanding "failing completion for a slot that is not outstanding";
  end;

  rule "stale completion"
    media[s].stale_age > 0
  ==>
  begin
    if media[s].stale_age % GENERATIONS = 0 & store[s].used then
      if store[s].outstanding then
        error "completion from before a reset was counted";
      end;
    end;
    media[s].stale_age := 0;
  end;
end;

-- Release

rule "pending epoch moves to closing"
  queue_count > 0 & !closing[queue[0].group].valid
==>
begin
  closing[queue[0].group] := queue[0];
  grp[queue[0].group].has_pending := false;
  for q: 0..QUEUE_DEPTH-1 do
    if q + 1 < queue_count then
      queue[q] := queue[q + 1];
    else
      clear_closed(queue[q]);
    end;
  end;
  queue_count := queue_count - 1;
end;

ruleset g: group_t do
  rule "release starts"
    closing[g].valid & closing[g].phase = WAITING & closing[g].outstanding = 0
    & !walk_active & link_up() & marker != READY
  ==>
  begin
    for s: slot_t do
      if store[s].used then
        if store[s].group = g & store[s].epoch = closing[g].epoch then
          assert !media[s].current "epoch released before all of its completions";
        end;
      end;
    end;
    walk_active := true;
    walk_group := g;
    walk_slot := closing[g].tail;
    closing[g].phase := WALKING;
  end;
end;

rule "release walks one record"
  walk_active & link_up() & fifo_count < FIFO_DEPTH
==>
var
  x: slot_t;
  r: record_t;
  w: word_t;
  g: group_t;
begin
  g := walk_group;
  x := walk_slot;
  r := store[x];
  assert r.used & r.group = g & r.epoch = closing[g].epoch "walk left its epoch";

  undefine w;
  w.group := g;
  w.epoch := r.epoch;
  w.incarnation := incarnation;
  if r.live then
    w.slot := x;
    w.region := r.region;
    w.mask := r.mask;
    w.kind := KIND_RECORD;
  else
    if r.pred != SLOTS then
      store[r.pred].live := false;
    end;
    w.kind := KIND_COMMIT;
  end;
  if r.prev = SLOTS then
    if w.kind = KIND_RECORD then
      w.kind := KIND_RECORD_COMMIT;
    end;
    w.seq := closing[g].seq;
    w.expect := closing[g].expect;
    push_word(w);
    closing[g].phase := SENT;
    sent[sent_count] := g;
    sent_count := sent_count + 1;
    walk_active := false;
    undefine walk_group;
    undefine walk_slot;
  else
    if w.kind = KIND_RECORD then
      push_word(w);
    end;
    walk_slot := r.prev;
  end;
end;

rule "reset marker sent"
  marker = READY & !walk_active & link_up() & fifo_count < FIFO_DEPTH
==>
var
  w: word_t;
begin
  undefine w;
  w.kind := KIND_MARKER;
  w.incarnation := incarnation;
  push_word(w);
  marker := ON_LINK;
  sent[sent_count] := GROUPS;
  sent_count := sent_count + 1;
end;

rule "commit acknowledged"
  !flush_pending & commits_freed != commits_taken
==>
var
  g: sent_t;
begin
  assert sent_count > 0 "commit count runs ahead of the commits sent";
  g := sent[0];
  for i: 0..GROUPS-1 do
    if i + 1 < sent_count then
      sent[i] := sent[i + 1];
    else
      undefine sent[i];
    end;
  end;
  undefine sent[GROUPS];
  sent_count := sent_count - 1;
  commits_freed := (commits_freed + 1) % 4;

  if g = GROUPS then
    marker := IDLE;
  else
    assert closing[g].valid & closing[g].phase = SENT "acknowledged epoch is not on the link";
    assert closing[g].taken "epoch freed before the link took its commit";
    for s: slot_t do
      if store[s].used then
        if store[s].group = g & store[s].epoch = closing[g].epoch then
          clear_record(store[s]);
        end;
      end;
    end;
    clear_closed(closing[g]);
    forced_armed := true;
  end;
  normalize();
end;

-- Link and remote site

procedure take_epoch_word(w: word_t);
begin
  if partial_valid then
    assert partial_group = w.group & partial_epoch = w.epoch "words of two epochs interleaved on the link";
  end;
  partial_valid := true;
  partial_group := w.group;
  partial_epoch := w.epoch;

  if w.kind != KIND_COMMIT then
    assert !partial_slots[w.slot] "record sent twice within one epoch";
    assert mask_and(partial_mask[w.region], w.mask) = 0 "two live records of one epoch overlap";
    partial_slots[w.slot] := true;
    partial_mask[w.region] := mask_or(partial_mask[w.region], w.mask);
  end;

  if w.kind != KIND_RECORD then
    if w.seq = expected[w.group] then
      for s: slot_t do
        assert partial_slots[s] = w.expect[s] "applied epoch differs from the primary at its close";
      end;
      expected[w.group] := (w.seq + 1) % 4;
      applied_in[w.group] := w.incarnation;
    elsif (w.seq + 1) % 4 = expected[w.group] then
      assert applied_in[w.group] = w.incarnation "new epoch dropped as a repeat";
    else
      error "epoch sequence gap at the remote site";
    end;
    if w.incarnation = incarnation then
      assert closing[w.group].valid & closing[w.group].epoch = w.epoch "link took the commit of a freed epoch";
      closing[w.group].taken := true;
    end;
    drop_partial();
    commits_taken := (commits_taken + 1) % 4;
  end;
end;

rule "link takes a word"
  fifo_count > 0 & !link_reset
==>
var
  w: word_t;
begin
  w := fifo[0];
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    else
      undefine fifo[i];
    end;
  end;
  fifo_count := fifo_count - 1;

  if w.kind = KIND_MARKER then
    drop_partial();
    for g: group_t do
      expected[g] := 0;
      applied_in[g] := w.incarnation;
    end;
    commits_taken := (commits_taken + 1) % 4;
  else
    take_epoch_word(w);
  end;
  normalize();
end;


rule "link reset"
  link_resets_left > 0 & !link_reset
==>
begin
  link_resets_left := link_resets_left - 1;
  link_reset := true;
  empty_fifo();
  drop_partial();
  if walk_active then
    closing[walk_group].phase := WAITING;
    walk_active := false;
    undefine walk_group;
    undefine walk_slot;
  end;
  if !HOLD_COMMIT_COUNT then
    commits_taken := 0;
  end;
end;

rule "link reset ends"
  link_reset & !flush_pending
  & (!HOLD_COMMIT_COUNT | commits_freed = commits_taken)
==>
begin
  link_reset := false;
  if HOLD_COMMIT_COUNT then
    commits_taken := 0;
    commits_freed := 0;
  end;
  for i: 0..GROUPS do
    if i < sent_count then
      if sent[i] = GROUPS then
        if MARKER_HELD then
          marker := READY;
        else
          marker := IDLE;
        end;
      else
        closing[sent[i]].phase := WAITING;
      end;
    end;
  end;
  undefine sent;
  sent_count := 0;
end;

rule "link flushed after clk reset"
  flush_pending
==>
begin
  empty_fifo();
  commits_taken := 0;
  flush_pending := false;
end;

-- clk-domain reset

rule "clk reset"
  clk_resets_left > 0
  & forall s: slot_t do
      media[s].stale_age < MEDIA_SPAN & !(media[s].current & media[s].stale_age > 0)
    end
==>
begin
  clk_resets_left := clk_resets_left - 1;
  for s: slot_t do
    if media[s].current then
      media[s].current := false;
      media[s].stale_age := 1;
    elsif media[s].stale_age > 0 then
      media[s].stale_age := media[s].stale_age + 1;
    end;
  end;
  reset_clk_domain();
  flush_pending := true;
end;

-- Both resets together return the generation to 0, so the media path must
-- hold no completion across them.
rule "clk and link reset together"
  clk_resets_left > 0
==>
begin
  clk_resets_left := clk_resets_left - 1;
  for s: slot_t do
    media[s].current := false;
    media[s].stale_age := 0;
  end;
  reset_clk_domain();
  empty_fifo();
  drop_partial();
  link_reset := false;
  flush_pending := false;
  commits_taken := 0;
end;

-- Invariants

function epoch_outstanding(g: group_t; e: epoch_t): records_t;
var
  n: records_t;
begin
  n := 0;
  for s: slot_t do
    if store[s].used then
      if store[s].group = g & store[s].epoch = e & store[s].outstanding then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "completion counts match the outstanding flags"
  forall g: group_t do
    grp[g].outstanding = epoch_outstanding(g, grp[g].open)
    & (closing[g].valid -> closing[g].outstanding = epoch_outstanding(g, closing[g].epoch))
  end
  & forall q: 0..QUEUE_DEPTH-1 do
    q < queue_count -> queue[q].outstanding = epoch_outstanding(queue[q].group, queue[q].epoch)
  end;

invariant "outstanding flag set only while its completion is due"
  forall s: slot_t do
    store[s].used -> (store[s].outstanding = media[s].current)
  end;

invariant "a group holds at most one pending epoch"
  forall q: 0..QUEUE_DEPTH-1 do
    q < queue_count -> grp[queue[q].group].has_pending
  end;
