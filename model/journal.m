-- Journal protocol of piculet_cgj: epochs, completions, release, link and resets

const
  GROUPS: 2;
  SLOTS: 2;
  REGIONS: 2;
  QUEUE_DEPTH: 1;
  PLACES: 2;
  LIMIT_GROUP0: 0;
  LIMIT_GROUP1: 1;
  FIFO_DEPTH: 1;
  CLK_RESETS: 2;
  LINK_RESETS: 1;

  -- Group 0 sends every shape of write. When false it writes like the others,
  -- whole regions of region 0 and close packets only.
  WIDE_GROUP0: true;

  -- The count of taken words is 3 bits wide in the design, so it counts modulo
  -- 8 against seven places. A run with fewer places may scale it to PLACES + 1.
  COUNT_RANGE: 8;

  -- Sequence numbers run modulo 16, which holds a window of PLACES repeats and
  -- still tells a gap from a repeat.
  SEQ_RANGE: 16;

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
  MARKER_BEFORE_WALK: true;
  SCRUBS_BEFORE_CLOSING_FREE: true;
  CLOSING_FREE_ONCE: true;

  -- A group holds at most two closed epochs whose commits are not counted
  -- back, and at most QUEUE_DEPTH groups hold two, as the RTL's room rule.
  CLOSED_BOUND: true;

type
  group_t: 0..GROUPS-1;
  slot_t: 0..SLOTS-1;
  ptr_t: 0..SLOTS;
  place_t: 0..PLACES-1;
  places_t: 0..PLACES;
  tag_t: 0..PLACES;
  region_t: 0..REGIONS-1;
  sector_t: 0..1;
  mask_t: 0..3;
  epoch_t: 0..3;
  seq_t: 0..SEQ_RANGE-1;
  count_t: 0..COUNT_RANGE-1;
  records_t: 0..SLOTS;
  age_t: 0..MEDIA_SPAN;
  incarnation_t: 0..CLK_RESETS + 1;
  slotset_t: array [slot_t] of boolean;
  decision_t: enum { NEW, ADD, COALESCE, PARTIAL };
  kind_t: enum { KIND_RECORD, KIND_RECORD_COMMIT, KIND_COMMIT, KIND_MARKER };
  marker_t: enum { MARKER_SEND, MARKER_SENT, MARKER_DONE };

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
    owns: boolean;
    scrub: boolean;
    tag: tag_t;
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
    expect: slotset_t;
    picked: boolean;
    order: seq_t;
  end;

  -- epoch in flight, one place of the release's table
  flight_t: record
    group: group_t;
    epoch: epoch_t;
    seq: seq_t;
    tail: slot_t;
    expect: slotset_t;
    walked: boolean;
    acked: boolean;
    closing_freed: boolean;
  end;

  group_state_t: record
    open: epoch_t;
    tail: ptr_t;
    records: records_t;
    outstanding: records_t;
    seq: seq_t;
    closes: seq_t;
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
    tail: slot_t;
    incarnation: incarnation_t;
  end;

  completion_t: record
    current: boolean;
    stale_age: age_t;
  end;

var
  -- clk domain
  store: array [slot_t] of record_t;
  -- Scoreboard entries by group, region and epoch value. An entry of a closed
  -- epoch stays until its scrub is done.
  board: array [group_t] of array [region_t] of array [epoch_t] of entry_t;
  grp: array [group_t] of group_state_t;
  closing: array [group_t] of closed_t;
  queue: array [0..QUEUE_DEPTH-1] of closed_t;
  queue_count: 0..QUEUE_DEPTH;
  last_forced: group_t;
  forced_armed: boolean;
  waiting: boolean;
  command: command_t;

  -- Release. The table is kept oldest first, so a record's tag is its epoch's
  -- place counted from the oldest, and tags step down when the oldest leaves.
  table: array [place_t] of flight_t;
  table_count: places_t;
  walk_active: boolean;
  walk_place: place_t;
  walk_slot: ptr_t;
  marker: marker_t;
  commits_freed: count_t;

  -- link, with the release's output queue and the FIFO as one queue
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
  e := board[g][r][grp[g].open];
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

-- Whether slot s lies on the list that ends at tail
function in_list(tail: ptr_t; s: slot_t): boolean;
var
  x: ptr_t;
begin
  x := tail;
  for i: slot_t do
    if x = SLOTS then
      return false;
    end;
    if x = s then
      return true;
    end;
    x := store[x].prev;
  end;
  return false;
end;

function scrubs_queued(t: tag_t): boolean;
begin
  for s: slot_t do
    if store[s].used then
      if store[s].scrub & store[s].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Sent epochs held past their closing free
function held_epochs(g: group_t): 0..PLACES;
var
  n: 0..PLACES;
begin
  n := 0;
  for p: place_t do
    if p < table_count then
      if table[p].group = g & table[p].closing_freed & !table[p].acked then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function awaiting(g: group_t): 0..PLACES + 2;
var
  n: 0..PLACES + 2;
begin
  n := held_epochs(g);
  if closing[g].valid then
    n := n + 1;
  end;
  if grp[g].has_pending then
    n := n + 1;
  end;
  return n;
end;

function doubled_groups(): 0..GROUPS;
var
  n: 0..GROUPS;
begin
  n := 0;
  for g: group_t do
    if awaiting(g) >= 2 then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A group whose pending epoch still waits in the shared queue must not put a
-- newer epoch into its free closing slot, or the two would leave out of order.
function can_close(g: group_t): boolean;
var
  slot_free: boolean;
begin
  if PENDING_FIRST then
    slot_free := !grp[g].has_pending & (!closing[g].valid | queue_count < QUEUE_DEPTH);
  else
    slot_free := !closing[g].valid | (!grp[g].has_pending & queue_count < QUEUE_DEPTH);
  end;
  if !CLOSED_BOUND | !slot_free then
    return slot_free;
  end;

  -- The 2-bit epoch and the eight-place pending queue set the bound.
  if awaiting(g) >= 2 then
    return false;
  end;
  return awaiting(g) = 0 | doubled_groups() < QUEUE_DEPTH;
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

procedure clear_board();
begin
  for g: group_t do
    for r: region_t do
      for e: epoch_t do
        clear_entry(board[g][r][e]);
      end;
    end;
  end;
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

-- The scoreboard entries of the closed epoch stay behind for its scrubs.
procedure close_epoch(g: group_t);
var
  c: closed_t;
begin
  c.valid := true;
  c.group := g;
  c.epoch := grp[g].open;
  c.tail := grp[g].tail;
  c.outstanding := grp[g].outstanding;
  c.picked := false;
  c.order := grp[g].closes;
  grp[g].closes := (grp[g].closes + 1) % SEQ_RANGE;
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

  grp[g].open := (grp[g].open + 1) % 4;
  open_group(g);

  -- The value that opens may still be held by an older epoch in flight. Its
  -- scrubs must be done, so that no lookup of the new epoch meets its entries.
  for r: region_t do
    assert !board[g][r][grp[g].open].valid "scoreboard entry of an older epoch carries the new open epoch";
  end;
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
  store[s].owns := true;
  store[s].scrub := false;
  store[s].tag := 0;

  switch d
  case NEW:
    board[g][r][e].valid := true;
    board[g][r][e].mask := m;
  case ADD:
    store[s].pred := board[g][r][e].ptr;
    store[board[g][r][e].ptr].owns := false;
    board[g][r][e].mask := mask_or(board[g][r][e].mask, m);
  case COALESCE:
    store[board[g][r][e].ptr].live := false;
    store[board[g][r][e].ptr].owns := false;
    board[g][r][e].mask := m;
  end;
  board[g][r][e].ptr := s;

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

procedure stop_walk();
begin
  walk_active := false;
  undefine walk_place;
  undefine walk_slot;
end;

procedure reset_clk_domain();
begin
  for s: slot_t do
    clear_record(store[s]);
  end;
  clear_board();
  for g: group_t do
    grp[g].open := 0;
    grp[g].seq := 0;
    grp[g].closes := 0;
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
  for p: place_t do
    undefine table[p];
  end;
  table_count := 0;
  stop_walk();
  marker := MARKER_SEND;
  commits_freed := 0;
  incarnation := incarnation + 1;
end;

-- Slots are interchangeable, so they are renumbered in a fixed order: the
-- records of each epoch in flight in table order, then of each closing, pending
-- and open epoch, each list from its tail. Free slots follow, those with a
-- completion from before a reset still due first, so that the store hands
-- out such a slot before any other.
procedure take_list(tail: ptr_t; var order: array [slot_t] of slot_t; var placed: slotset_t; var n: records_t);
var
  x: ptr_t;
begin
  x := tail;
  for i: slot_t do
    if x != SLOTS then
      if !placed[x] then
        placed[x] := true;
        order[n] := x;
        n := n + 1;
        x := store[x].prev;
      else
        x := SLOTS;
      end;
    end;
  end;
end;

procedure map_pointer(var map: array [slot_t] of slot_t; var x: ptr_t);
begin
  if x != SLOTS then
    x := map[x];
  end;
end;

procedure map_set(var map: array [slot_t] of slot_t; var set: slotset_t);
var
  moved: slotset_t;
begin
  for s: slot_t do
    moved[map[s]] := set[s];
  end;
  set := moved;
end;

procedure renumber_slots();
var
  order: array [slot_t] of slot_t;
  map: array [slot_t] of slot_t;
  placed: slotset_t;
  n: records_t;
  moved_store: array [slot_t] of record_t;
  moved_media: array [slot_t] of completion_t;
begin
  for s: slot_t do
    placed[s] := false;
  end;
  n := 0;
  for p: place_t do
    if p < table_count then
      take_list(table[p].tail, order, placed, n);
    end;
  end;
  for g: group_t do
    if closing[g].valid then
      if !closing[g].picked then
        take_list(closing[g].tail, order, placed, n);
      end;
    end;
  end;
  for q: 0..QUEUE_DEPTH-1 do
    if q < queue_count then
      take_list(queue[q].tail, order, placed, n);
    end;
  end;
  for g: group_t do
    take_list(grp[g].tail, order, placed, n);
  end;
  for s: slot_t do
    if !placed[s] & store[s].used then
      error "record on no epoch's list";
    end;
  end;
  for s: slot_t do
    if !placed[s] & media[s].stale_age > 0 then
      placed[s] := true;
      order[n] := s;
      n := n + 1;
    end;
  end;
  for s: slot_t do
    if !placed[s] then
      placed[s] := true;
      order[n] := s;
      n := n + 1;
    end;
  end;

  for i: slot_t do
    map[order[i]] := i;
  end;
  if forall i: slot_t do order[i] = i end then
    return;
  end;

  for s: slot_t do
    moved_store[map[s]] := store[s];
    moved_media[map[s]] := media[s];
  end;
  store := moved_store;
  media := moved_media;
  for s: slot_t do
    if store[s].used then
      map_pointer(map, store[s].prev);
      map_pointer(map, store[s].pred);
    end;
  end;
  for g: group_t do
    for r: region_t do
      for e: epoch_t do
        if board[g][r][e].valid then
          board[g][r][e].ptr := map[board[g][r][e].ptr];
        end;
      end;
    end;
    map_pointer(map, grp[g].tail);
    for r: region_t do
      for i: sector_t do
        map_pointer(map, grp[g].writer[r][i]);
      end;
    end;
    if closing[g].valid then
      map_pointer(map, closing[g].tail);
      map_set(map, closing[g].expect);
    end;
  end;
  for q: 0..QUEUE_DEPTH-1 do
    if q < queue_count then
      map_pointer(map, queue[q].tail);
      map_set(map, queue[q].expect);
    end;
  end;
  for p: place_t do
    if p < table_count then
      table[p].tail := map[table[p].tail];
      map_set(map, table[p].expect);
    end;
  end;
  if walk_active then
    map_pointer(map, walk_slot);
  end;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].kind = KIND_RECORD | fifo[i].kind = KIND_RECORD_COMMIT then
        fifo[i].slot := map[fifo[i].slot];
      end;
      if fifo[i].kind = KIND_RECORD_COMMIT | fifo[i].kind = KIND_COMMIT then
        fifo[i].tail := map[fifo[i].tail];
        map_set(map, fifo[i].expect);
      end;
    end;
  end;
  map_set(map, partial_slots);
end;

-- State reduction. Only differences between the epoch values of a group,
-- between sequence numbers and between the two commit counts matter, so each
-- is shifted to start at 0. A group's epoch values count from its oldest
-- epoch, in the table or else in the closing slot, the queue or open.
-- Sequence numbers are left alone until the reset marker has been counted
-- back, because the marker and the clk reset both restart them. Without the
-- held count the rclk count is cleared on its own, so the two counts are then
-- shifted only when they agree.
procedure normalize();
var
  k: epoch_t;
  j: seq_t;
  found: boolean;
  shifted: array [epoch_t] of entry_t;
begin
  for g: group_t do
    found := false;
    for p: place_t do
      if !found & p < table_count then
        if table[p].group = g then
          k := table[p].epoch;
          found := true;
        end;
      end;
    end;
    if !found then
      if closing[g].valid then
        k := closing[g].epoch;
      elsif grp[g].has_pending then
        k := (grp[g].open + 3) % 4;
      else
        k := grp[g].open;
      end;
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
      for p: place_t do
        if p < table_count then
          if table[p].group = g then
            table[p].epoch := (table[p].epoch + 4 - k) % 4;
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
      for r: region_t do
        for e: epoch_t do
          shifted[(e + 4 - k) % 4] := board[g][r][e];
        end;
        board[g][r] := shifted;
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
    if marker = MARKER_DONE & !flush_pending & j != 0 then
      expected[g] := 0;
      grp[g].seq := (grp[g].seq + SEQ_RANGE - j) % SEQ_RANGE;
      grp[g].closes := (grp[g].closes + SEQ_RANGE - j) % SEQ_RANGE;
      if closing[g].valid then
        closing[g].order := (closing[g].order + SEQ_RANGE - j) % SEQ_RANGE;
      end;
      for q: 0..QUEUE_DEPTH-1 do
        if q < queue_count then
          if queue[q].group = g then
            queue[q].order := (queue[q].order + SEQ_RANGE - j) % SEQ_RANGE;
          end;
        end;
      end;
      for p: place_t do
        if p < table_count then
          if table[p].group = g then
            table[p].seq := (table[p].seq + SEQ_RANGE - j) % SEQ_RANGE;
          end;
        end;
      end;
      for i: 0..FIFO_DEPTH-1 do
        if i < fifo_count then
          if fifo[i].kind = KIND_RECORD_COMMIT | fifo[i].kind = KIND_COMMIT then
            if fifo[i].group = g then
              fifo[i].seq := (fifo[i].seq + SEQ_RANGE - j) % SEQ_RANGE;
            end;
          end;
        end;
      end;
    end;
  end;

  if HOLD_COMMIT_COUNT then
    commits_taken := (commits_taken + COUNT_RANGE - commits_freed) % COUNT_RANGE;
    commits_freed := 0;
  elsif commits_freed = commits_taken then
    commits_freed := 0;
    commits_taken := 0;
  end;
  renumber_slots();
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
-- A wide group 0 sends shapes 0, 1, 2, 5, 6 and 7, the others only 2 and 7.
function shape_sent(g: group_t; shape: 0..7): boolean;
begin
  if shape = 2 | shape = 7 then
    return true;
  elsif g != 0 | !WIDE_GROUP0 then
    return false;
  elsif shape = 5 | shape = 6 then
    return REGIONS > 1;
  else
    return shape < 2;
  end;
end;

ruleset g: group_t; shape: 0..7 do
  rule "command"
    !waiting & !flush_pending & shape_sent(g, shape)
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
    normalize();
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
    normalize();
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
  normalize();
end;

-- A pick needs neither the link nor the marker, so picks may fill the table
-- while the link is down or the marker is outstanding.
ruleset g: group_t do
  rule "pick"
    closing[g].valid & !closing[g].picked & closing[g].outstanding = 0
    & table_count < PLACES
  ==>
  var
    f: flight_t;
  begin
    for s: slot_t do
      if in_list(closing[g].tail, s) then
        assert !store[s].outstanding & !media[s].current "epoch picked before all of its completions";
      end;
    end;
    assert closing[g].order = grp[g].seq "epoch released out of close order";
    f.group := g;
    f.epoch := closing[g].epoch;
    f.seq := grp[g].seq;
    f.tail := closing[g].tail;
    f.expect := closing[g].expect;
    f.walked := false;
    f.acked := false;
    f.closing_freed := false;
    table[table_count] := f;
    table_count := table_count + 1;
    closing[g].picked := true;
    normalize();
  end;
end;

function walk_allowed(): boolean;
begin
  if MARKER_BEFORE_WALK then
    return marker = MARKER_DONE;
  else
    return marker != MARKER_SEND;
  end;
end;

-- Walks keep table order. Acks do too, and a rewind clears the walked flag of
-- every entry not yet acked, so the entries still to walk are the youngest.
function walk_waiting(): boolean;
begin
  for p: place_t do
    if p < table_count then
      if !table[p].walked then
        return true;
      end;
    end;
  end;
  return false;
end;

rule "walk starts"
  !walk_active & link_up() & walk_allowed() & walk_waiting()
==>
var
  found: boolean;
begin
  found := false;
  for p: place_t do
    if !found & p < table_count then
      if !table[p].walked then
        walk_active := true;
        walk_place := p;
        walk_slot := table[p].tail;
        found := true;
      end;
    end;
  end;
  normalize();
end;

rule "walk reads one record"
  walk_active & link_up() & fifo_count < FIFO_DEPTH
==>
var
  x: slot_t;
  r: record_t;
  w: word_t;
  p: place_t;
  g: group_t;
begin
  p := walk_place;
  g := table[p].group;
  x := walk_slot;
  r := store[x];
  assert r.used & r.group = g & r.epoch = table[p].epoch "walk left its epoch";
  assert r.tag = 0 | r.tag = p + 1 "walk reached a record of another epoch in flight";

  store[x].tag := p + 1;
  if r.owns then
    store[x].owns := false;
    store[x].scrub := true;
  end;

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
    w.seq := table[p].seq;
    w.expect := table[p].expect;
    w.tail := table[p].tail;
    push_word(w);
    table[p].walked := true;
    stop_walk();
  else
    if w.kind = KIND_RECORD then
      push_word(w);
    end;
    walk_slot := r.prev;
  end;
  normalize();
end;

ruleset s: slot_t do
  rule "scrub done"
    store[s].used & store[s].scrub
  ==>
  var
    g: group_t;
    r: region_t;
    e: epoch_t;
  begin
    g := store[s].group;
    r := store[s].region;
    e := store[s].epoch;
    if board[g][r][e].valid then
      if board[g][r][e].ptr = s then
        clear_entry(board[g][r][e]);
      end;
    end;
    store[s].scrub := false;
    normalize();
  end;
end;

rule "reset marker sent"
  marker = MARKER_SEND & !walk_active & link_up() & fifo_count = 0
==>
var
  w: word_t;
begin
  undefine w;
  w.kind := KIND_MARKER;
  w.incarnation := incarnation;
  push_word(w);
  marker := MARKER_SENT;
  normalize();
end;

-- Early closing free: the group's closing slot, sequence number and promote
-- are released once the epoch is walked and sent and its scrubs are done.
-- The RTL frees the lowest ready place, and the model any ready place.
function closing_free_ready(p: place_t): boolean;
begin
  if p >= table_count then
    return false;
  end;
  if !table[p].walked | table[p].closing_freed then
    return false;
  end;
  return !SCRUBS_BEFORE_CLOSING_FREE | !scrubs_queued(p + 1);
end;

ruleset p: place_t do
  rule "closing slot freed"
    closing_free_ready(p)
  ==>
  var
    g: group_t;
  begin
    g := table[p].group;
    assert closing[g].valid "closing slot freed twice";
    assert closing[g].picked & closing[g].tail = table[p].tail "closing slot freed for an epoch that it does not hold";
    clear_closed(closing[g]);
    grp[g].seq := (grp[g].seq + 1) % SEQ_RANGE;
    table[p].closing_freed := true;
    normalize();
  end;
end;

-- Whether a counted word of this incarnation still waits in the FIFO: the
-- marker, or the commit of the epoch whose list ends at tail
function word_queued(kind: kind_t; tail: slot_t): boolean;
begin
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].incarnation = incarnation then
        if kind = KIND_MARKER then
          if fifo[i].kind = KIND_MARKER then
            return true;
          end;
        elsif fifo[i].kind = KIND_RECORD_COMMIT | fifo[i].kind = KIND_COMMIT then
          if fifo[i].tail = tail then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

rule "commit counted back"
  commits_freed != commits_taken & !flush_pending
  & (!link_reset | !HOLD_COMMIT_COUNT)
==>
var
  found: boolean;
begin
  if marker = MARKER_SENT then
    assert !word_queued(KIND_MARKER, 0) "marker counted before the link took it";
    marker := MARKER_DONE;
  else
    found := false;
    for p: place_t do
      if !found & p < table_count then
        if !table[p].acked then
          assert table[p].walked & !word_queued(KIND_COMMIT, table[p].tail) "epoch counted before the link took its commit";
          table[p].acked := true;
          found := true;
        end;
      end;
    end;
    assert found "commit count runs ahead of the commits sent";
  end;
  commits_freed := (commits_freed + 1) % COUNT_RANGE;
  normalize();
end;

-- Slots and the table place leave in table order, after the commit is counted,
-- the scrubs are done and the closing free has gone out.
function oldest_done(): boolean;
begin
  if table_count = 0 then
    return false;
  end;
  return table[0].acked & table[0].closing_freed & !scrubs_queued(1);
end;

rule "epoch leaves the table"
  oldest_done()
==>
var
  own: slotset_t;
begin
  for s: slot_t do
    own[s] := in_list(table[0].tail, s);
    if own[s] then
      assert store[s].tag = 1 "record of a freed epoch was never walked";
    end;
  end;
  for s: slot_t do
    if store[s].used then
      if store[s].tag = 1 then
        assert own[s] "slot of another epoch carries the freed tag";
        assert !store[s].outstanding "slot freed with its completion due";
        if board[store[s].group][store[s].region][store[s].epoch].valid then
          assert board[store[s].group][store[s].region][store[s].epoch].ptr != s "scoreboard entry left behind by a freed epoch";
        end;
        clear_record(store[s]);
      elsif store[s].tag > 1 then
        store[s].tag := store[s].tag - 1;
      end;
    end;
  end;
  for p: place_t do
    if p + 1 < table_count then
      table[p] := table[p + 1];
    else
      undefine table[p];
    end;
  end;
  table_count := table_count - 1;
  if walk_active then
    assert walk_place > 0 "epoch under its walk left the table";
    walk_place := walk_place - 1;
  end;
  forced_armed := true;
  normalize();
end;

-- Link and remote site

-- The remote site applies the epoch that it expects, drops one that it has
-- already applied (a rewind can resend up to PLACES of one group) and stops
-- on any other.
procedure take_epoch_word(w: word_t);
var
  behind: seq_t;
  found: boolean;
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
    behind := (expected[w.group] + SEQ_RANGE - w.seq) % SEQ_RANGE;
    if behind = 0 then
      for s: slot_t do
        assert partial_slots[s] = w.expect[s] "applied epoch differs from the primary at its close";
      end;
      expected[w.group] := (w.seq + 1) % SEQ_RANGE;
      applied_in[w.group] := w.incarnation;
    elsif behind <= PLACES then
      assert applied_in[w.group] = w.incarnation "new epoch dropped as a repeat";
    else
      error "epoch sequence gap at the remote site";
    end;
    if w.incarnation = incarnation then
      found := false;
      for p: place_t do
        if !found & p < table_count then
          if table[p].tail = w.tail then
            found := true;
          end;
        end;
      end;
      assert found "link took the commit of a freed epoch";
    end;
    drop_partial();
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
  else
    take_epoch_word(w);
  end;

  -- Words of an earlier incarnation are counted on a count that the flush
  -- clears, so only this incarnation's can lap.
  if w.kind != KIND_RECORD then
    if !flush_pending then
      assert (commits_taken + 1) % COUNT_RANGE != commits_freed "count of taken words lapped";
    end;
    commits_taken := (commits_taken + 1) % COUNT_RANGE;
  end;
  normalize();
end;

-- A fall of link_up rewinds the release: every entry not yet acked is walked
-- again, oldest first, and a marker not yet counted back goes out again.
-- No count is taken until the link is up again, and both counts restart.
rule "link reset"
  link_resets_left > 0 & !link_reset
==>
begin
  link_resets_left := link_resets_left - 1;
  link_reset := true;
  empty_fifo();
  drop_partial();
  stop_walk();
  for p: place_t do
    if p < table_count then
      if !table[p].acked then
        table[p].walked := false;
        if !CLOSING_FREE_ONCE then
          table[p].closing_freed := false;
        end;
      end;
    end;
  end;
  if marker = MARKER_SENT then
    if MARKER_HELD then
      marker := MARKER_SEND;
    else
      marker := MARKER_DONE;
    end;
  end;
  if !HOLD_COMMIT_COUNT then
    commits_taken := 0;
  end;
  normalize();
end;

rule "link reset ends"
  link_reset & !flush_pending
==>
begin
  link_reset := false;
  commits_taken := 0;
  commits_freed := 0;
  normalize();
end;

-- The word at the head of the FIFO stands for the word held on the port. It
-- may still move after a clk reset, ahead of the flush and the marker.
rule "link flushed after clk reset"
  flush_pending
==>
begin
  empty_fifo();
  commits_taken := 0;
  flush_pending := false;
  normalize();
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
  normalize();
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
  normalize();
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

-- The testbench stops a run on either count, so both are checked also with
-- the bound switched off.
invariant "a group holds at most two closed epochs awaiting their commits"
  forall g: group_t do awaiting(g) <= 2 end;

invariant "no more groups hold two than the pending queue has places"
  doubled_groups() <= QUEUE_DEPTH;

-- The epoch that a completion is counted against, or that an entry of the
-- open epoch's value belongs to, must be the record's own.
function counted_epoch_holds(s: slot_t): boolean;
var
  g: group_t;
  e: epoch_t;
begin
  g := store[s].group;
  e := store[s].epoch;
  if grp[g].open = e then
    return in_list(grp[g].tail, s);
  end;
  if closing[g].valid & closing[g].epoch = e then
    return in_list(closing[g].tail, s);
  end;
  for q: 0..QUEUE_DEPTH-1 do
    if q < queue_count then
      if queue[q].group = g & queue[q].epoch = e then
        return in_list(queue[q].tail, s);
      end;
    end;
  end;
  return false;
end;

invariant "scoreboard entries and completions name their own epoch"
  forall s: slot_t do
    (store[s].used & store[s].outstanding) -> counted_epoch_holds(s)
  end
  & forall g: group_t do
    forall r: region_t do
      board[g][r][grp[g].open].valid -> in_list(grp[g].tail, board[g][r][grp[g].open].ptr)
    end
  end;
