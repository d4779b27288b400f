-- ============================================================================
-- sf_pipeline.m   Manaus-SF lookup pipeline, cycle by cycle
-- ============================================================================

const
  SET_COUNT     : 2;
  WAY_COUNT     : 3;
  TAG_COUNT     : 2;
  TRACKER_COUNT : 1;
  CREDIT_COUNT  : 1;
  LAST_AGE      : 5;
  REQUEST_LIMIT : 2;

type
  set_t     : 0..SET_COUNT-1;
  way_t     : 0..WAY_COUNT-1;
  way_or_t  : 0..WAY_COUNT;
  tag_t     : scalarset(TAG_COUNT);
  tracker_t : scalarset(TRACKER_COUNT);
  age_t     : 1..LAST_AGE;
  order_t   : 0..REQUEST_LIMIT-1;
  tree_t    : array[0..2] of boolean;

  fault_t : enum { clean, correctable, uncorrectable };
  kind_t  : enum { op_none, op_lookup, op_allocate, op_release, op_scrub,
                   op_walk };

  entry_t : record
    valid : boolean;
    tag   : tag_t;
    fault : fault_t;
  end;

  request_t : record
    kind  : kind_t;
    set   : set_t;
    tag   : tag_t;
    order : order_t;
  end;

  op_t : record
    kind       : kind_t;
    set        : set_t;
    tag        : tag_t;
    order      : order_t;
    hittable   : array[way_t] of boolean;
    active     : array[way_t] of boolean;
    hit        : boolean;
    way        : way_t;
    error_flag : boolean;
    pending    : boolean;
    failed     : boolean;
    present    : boolean;
    write      : boolean;
    victim     : boolean;
    reserved   : 0..1;
  end;

  tracker_entry_t : record
    busy : boolean;
    set  : set_t;
    tag  : tag_t;
  end;

var
  -- tag array, replacement trees, poison
  entry    : array[set_t] of array[way_t] of entry_t;
  tree     : array[set_t] of tree_t;
  poisoned : array[set_t] of boolean;

  -- queue head and pipeline stages by age
  head  : request_t;
  stage : array[age_t] of op_t;

  -- scrub register
  scrub_busy : boolean;
  scrub_set  : set_t;
  scrub_way  : way_t;

  -- retirement walk and walked entries
  retiring  : array[way_t] of boolean;
  retired   : array[way_t] of boolean;
  start     : array[way_t] of set_t;
  pointer   : set_t;
  read_here : array[way_t] of boolean;
  walk_due  : boolean;
  waiting   : array[way_t] of boolean;
  walk_tag  : array[way_t] of tag_t;

  -- tracker and credits
  tracker          : array[tracker_t] of tracker_entry_t;
  tracker_reserved : 0..TRACKER_COUNT;
  credits          : 0..CREDIT_COUNT;
  credit_reserved  : 0..CREDIT_COUNT;

  -- checker state
  held          : array[set_t] of array[tag_t] of boolean;
  counted       : array[set_t] of array[way_t] of boolean;
  write_pending : array[set_t] of boolean;
  invalidated   : array[way_t] of array[set_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function distance(origin : set_t; target : set_t) : 0..SET_COUNT-1;
begin
  return (target + SET_COUNT - origin) % SET_COUNT;
end;

function walked(w : way_t; s : set_t) : boolean;
begin
  if !retiring[w] | isundefined(start[w]) then
    return false;
  end;
  if s = pointer then
    return read_here[w];
  end;
  return distance(start[w], s) < distance(start[w], pointer);
end;

function can_hit(w : way_t; s : set_t) : boolean;
begin
  return !retired[w] & !walked(w, s);
end;

function in_service_count() : 0..WAY_COUNT;
var count : 0..WAY_COUNT;
begin
  count := 0;
  for w : way_t do
    if !retired[w] & !retiring[w] then
      count := count + 1;
    end;
  end;
  return count;
end;

function retiring_count() : 0..WAY_COUNT;
var count : 0..WAY_COUNT;
begin
  count := 0;
  for w : way_t do
    if retiring[w] then
      count := count + 1;
    end;
  end;
  return count;
end;

function walk_active() : boolean;
begin
  return exists w : way_t do retiring[w] end;
end;

-- From a walk read until the last of its walked entries is in the tracker
function walk_busy() : boolean;
begin
  return exists w : way_t do read_here[w] end;
end;

function entries_waiting() : boolean;
begin
  return exists w : way_t do waiting[w] end;
end;

function free_trackers() : 0..TRACKER_COUNT;
var count : 0..TRACKER_COUNT;
begin
  count := 0;
  for t : tracker_t do
    if !tracker[t].busy then
      count := count + 1;
    end;
  end;
  return count - tracker_reserved;
end;

function free_credits() : 0..CREDIT_COUNT;
begin
  return credits - credit_reserved;
end;

function is_request(kind : kind_t) : boolean;
begin
  return kind = op_lookup | kind = op_allocate | kind = op_release;
end;

function is_modify(kind : kind_t) : boolean;
begin
  return kind = op_allocate | kind = op_release | kind = op_scrub;
end;

-- A read-modify-write holds its set until its write, four cycles after issue
function held_by_write(s : set_t) : boolean;
begin
  return exists a : age_t do
    a <= 4 & is_modify(stage[a].kind) & stage[a].set = s
  end;
end;

function held_by_walk(s : set_t) : boolean;
begin
  return walk_busy() & pointer = s;
end;

function requests_in_flight() : 0..REQUEST_LIMIT+1;
var count : 0..REQUEST_LIMIT+1;
begin
  count := 0;
  for a : age_t do
    if is_request(stage[a].kind) then
      count := count + 1;
    end;
  end;
  if head.kind != op_none then
    count := count + 1;
  end;
  return count;
end;

-- Exploration stops once ways 0 and 1 are both retired, or once a poisoned
-- set's uncorrectable entry has been given up.
function stopped() : boolean;
begin
  return in_service_count() + retiring_count() = 1
         | (!scrub_busy
            & (exists s : set_t do poisoned[s] end)
            & forall s : set_t do
                forall w : way_t do
                  retired[w] | entry[s][w].fault = clean
                end
              end);
end;

function error_free() : boolean;
begin
  return !scrub_busy
         & forall s : set_t do
             !poisoned[s]
             & forall w : way_t do
                 entry[s][w].fault = clean & !counted[s][w]
               end
           end;
end;

function request_in_flight(s : set_t; x : tag_t; kind : kind_t) : boolean;
begin
  return (head.kind = kind & head.set = s & head.tag = x)
       | (exists a : age_t do
            stage[a].kind = kind & stage[a].set = s & stage[a].tag = x
          end);
end;

-- ============================================================================
-- Replacement tree
-- ============================================================================

-- Node 0 chooses between ways 0-1 and ways 2-3, node 1 between ways 0 and
-- 1, node 2 between ways 2 and 3. Way 3 does not exist, so the tree always
-- steers past it.
function tree_victim(nodes : tree_t; candidate : array[way_t] of boolean)
  : way_or_t;
var low_side : boolean;
begin
  low_side := !nodes[0];
  if low_side & !candidate[0] & !candidate[1] then
    low_side := false;
  end;
  if !low_side & !candidate[2] then
    low_side := true;
  end;
  if low_side then
    if nodes[1] & candidate[1] then
      return 1;
    end;
    if !nodes[1] & candidate[0] then
      return 0;
    end;
    if candidate[1] then
      return 1;
    end;
    if candidate[0] then
      return 0;
    end;
    return WAY_COUNT;
  end;
  return 2;
end;

-- With fewer than three lines a set, an allocate that misses never finds
-- two valid candidates, so the tree is not kept.
procedure mark_used(s : set_t; w : way_t);
begin
  if TAG_COUNT < 3 then
    return;
  end;
  tree[s][0] := w < 2;
  if w < 2 then
    tree[s][1] := w = 0;
  else
    tree[s][2] := true;
  end;
end;

-- ============================================================================
-- Tracker and credits
-- ============================================================================

procedure reserve();
begin
  assert free_trackers() > 0 & free_credits() > 0
    "reservation beyond the free tracker entries or credits";
  tracker_reserved := tracker_reserved + 1;
  credit_reserved := credit_reserved + 1;
end;

procedure unreserve();
begin
  tracker_reserved := tracker_reserved - 1;
  credit_reserved := credit_reserved - 1;
end;

-- The tag of the victim or walked entry arrives on the tag return bus and
-- fills a tracker entry. The back-invalidate goes out with it.
procedure fill_tracker(s : set_t; x : tag_t);
var filled : boolean;
begin
  filled := false;
  for t : tracker_t do
    if !filled & !tracker[t].busy then
      tracker[t].busy := true;
      tracker[t].set := s;
      tracker[t].tag := x;
      filled := true;
    end;
  end;
  assert filled "back-invalidate without a free tracker entry";
  assert credits > 0 "back-invalidate without a credit";
  credits := credits - 1;
end;

function outstanding() : 0..TRACKER_COUNT;
var count : 0..TRACKER_COUNT;
begin
  count := 0;
  for t : tracker_t do
    if tracker[t].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

function tracker_match(s : set_t; x : tag_t) : boolean;
begin
  return exists t : tracker_t do
    tracker[t].busy & tracker[t].set = s & tracker[t].tag = x
  end;
end;

-- ============================================================================
-- Stage M: compare, masks, tracker match, error detection
-- ============================================================================

-- A read poisons its set for an uncorrectable entry in any way that was in
-- service at its issue, but counts and scrubs errors only in ways that are
-- still in service.
procedure detect_errors(s : set_t; ways : array[way_t] of boolean);
begin
  for w : way_t do
    if ways[w] & entry[s][w].fault != clean then
      if entry[s][w].fault = uncorrectable then
        poisoned[s] := true;
      end;
      if !scrub_busy & !retired[w] then
        if counted[s][w] then
          error "error counted twice before its scrub";
        end;
        counted[s][w] := true;
        scrub_busy := true;
        scrub_set := s;
        scrub_way := w;
      end;
    end;
  end;
end;

procedure stage_compare(a : age_t);
var s : set_t;
begin
  s := stage[a].set;

  switch stage[a].kind
    case op_lookup, op_allocate, op_release:
      stage[a].hit := false;
      for w : way_t do
        if stage[a].hittable[w] & entry[s][w].valid
           & entry[s][w].fault != uncorrectable
           & entry[s][w].tag = stage[a].tag then
          assert !stage[a].hit "two ways hit one line";
          stage[a].hit := true;
          stage[a].way := w;
        end;
      end;
      stage[a].error_flag := poisoned[s]
        | exists w : way_t do
            stage[a].active[w] & entry[s][w].fault = uncorrectable
          end;
      stage[a].pending := tracker_match(s, stage[a].tag);
      detect_errors(s, stage[a].active);
      undefine stage[a].hittable;
      undefine stage[a].active;

    case op_scrub:
      detect_errors(s, stage[a].active);
      stage[a].write := entry[s][stage[a].way].fault != clean;
      undefine stage[a].active;

    -- Entries to back-invalidate wait in their ways from here on
    case op_walk:
      for w : way_t do
        if read_here[w] & entry[s][w].valid
           & entry[s][w].fault != uncorrectable then
          waiting[w] := true;
          walk_tag[w] := entry[s][w].tag;
        end;
      end;
      detect_errors(s, read_here);
  end;
end;

-- ============================================================================
-- Stage S: hit select, victim choice, replacement update
-- ============================================================================

procedure stage_select(a : age_t);
var s : set_t;
var candidate : array[way_t] of boolean;
var victim : way_or_t;
begin
  s := stage[a].set;
  switch stage[a].kind
    case op_lookup:
      if stage[a].hit then
        mark_used(s, stage[a].way);
      end;

    case op_allocate:
      stage[a].failed := false;
      stage[a].victim := false;
      if stage[a].hit then
        stage[a].write := true;
      else
        for w : way_t do
          candidate[w] := !retired[w] & !retiring[w]
                          & entry[s][w].fault != uncorrectable;
        end;
        victim := WAY_COUNT;
        for w : way_t do
          if victim = WAY_COUNT & candidate[w] & !entry[s][w].valid then
            victim := w;
          end;
        end;
        -- The tree is taken here, after the updates of every request
        -- ahead, and not from the replacement store read at issue, which
        -- misses the updates of the three requests ahead.
        if victim = WAY_COUNT then
          victim := tree_victim(tree[s], candidate);
        end;
        if victim = WAY_COUNT then
          stage[a].failed := true;
          stage[a].write := false;
          poisoned[s] := true;
        else
          stage[a].way := victim;
          stage[a].victim := entry[s][victim].valid;
          stage[a].write := true;
        end;
      end;
      if stage[a].write then
        mark_used(s, stage[a].way);
      end;
      if !stage[a].victim then
        unreserve();
        stage[a].reserved := 0;
      end;

    case op_release:
      stage[a].write := stage[a].hit;
  end;

  -- the response needs only whether the cluster is reported
  if is_request(stage[a].kind) then
    stage[a].present := stage[a].hit | stage[a].pending | stage[a].error_flag;
    undefine stage[a].hit;
    undefine stage[a].pending;
    undefine stage[a].error_flag;
    if stage[a].kind = op_lookup then
      undefine stage[a].way;
    elsif !stage[a].write then
      undefine stage[a].way;
    end;
  end;
end;

-- ============================================================================
-- Stage O: write slot and tag return
-- ============================================================================

procedure stage_write(a : age_t);
var s : set_t;
var w : way_t;
begin
  s := stage[a].set;
  write_pending[s] := false;
  if !stage[a].write then
    if stage[a].kind = op_scrub then
      scrub_busy := false;
      undefine scrub_set;
      undefine scrub_way;
    end;
    return;
  end;
  w := stage[a].way;
  counted[s][w] := false;
  switch stage[a].kind
    case op_allocate:
      entry[s][w].valid := true;
      entry[s][w].tag := stage[a].tag;
      entry[s][w].fault := clean;

    case op_release:
      entry[s][w].valid := false;
      undefine entry[s][w].tag;
      entry[s][w].fault := clean;

    case op_scrub:
      if entry[s][w].fault = uncorrectable then
        entry[s][w].valid := false;
        undefine entry[s][w].tag;
      end;
      entry[s][w].fault := clean;
      scrub_busy := false;
      undefine scrub_set;
      undefine scrub_way;
  end;
end;

-- Returns the number of tags driven on the tag return bus
function victim_return(a : age_t) : 0..1;
var s : set_t;
begin
  s := stage[a].set;
  if stage[a].kind = op_allocate & stage[a].victim then
    assert stage[a].reserved = 1 & tracker_reserved > 0
           & credit_reserved > 0
      "back-invalidate without a reservation";
    unreserve();
    fill_tracker(s, entry[s][stage[a].way].tag);
    stage[a].reserved := 0;
    return 1;
  end;
  return 0;
end;

procedure advance_pointer();
begin
  pointer := (pointer + 1) % SET_COUNT;
  for w : way_t do
    read_here[w] := false;
  end;
  for w : way_t do
    if retiring[w] & !isundefined(start[w]) & start[w] = pointer then
      for other : set_t do
        if entry[other][w].valid
           & entry[other][w].fault != uncorrectable
           & !invalidated[w][other] then
          error "way retired with a valid entry not back-invalidated";
        end;
      end;
      retiring[w] := false;
      retired[w] := true;
      undefine start[w];
    end;
  end;
end;

-- The lowest waiting walked entry takes the tag return bus when no victim
-- or scrub word takes it and a tracker entry and a credit are free. The
-- pointer moves when the last one is in the tracker. Returns the number of
-- tags driven on the bus.
function walk_return(bus : 0..3) : 0..1;
var sent : boolean;
begin
  -- entries wait from the walk read's stage O
  if exists a : age_t do stage[a].kind = op_walk end then
    return 0;
  end;
  sent := false;
  if bus = 0 & free_trackers() > 0 & free_credits() > 0 then
    for w : way_t do
      if !sent & waiting[w] then
        if invalidated[w][pointer] then
          error "entry of a retiring way back-invalidated twice";
        end;
        invalidated[w][pointer] := true;
        fill_tracker(pointer, walk_tag[w]);
        waiting[w] := false;
        undefine walk_tag[w];
        sent := true;
      end;
    end;
  end;
  if walk_busy() & !entries_waiting() then
    advance_pointer();
  end;
  if sent then
    return 1;
  end;
  return 0;
end;

-- Drop what the later stages do not need
procedure finish(a : age_t);
begin
  switch stage[a].kind
    case op_lookup, op_allocate, op_release:
      undefine stage[a].way;
      undefine stage[a].write;
      undefine stage[a].victim;
      undefine stage[a].reserved;
    case op_scrub, op_walk:
      undefine stage[a];
      stage[a].kind := op_none;
  end;
end;

-- ============================================================================
-- Response
-- ============================================================================

procedure respond(a : age_t);
var s : set_t;
var x : tag_t;
begin
  s := stage[a].set;
  x := stage[a].tag;
  -- order counts the requests ahead of this one
  if stage[a].order != 0 then
    error "response out of request order";
  end;
  for other : age_t do
    if other != a & is_request(stage[other].kind) then
      stage[other].order := stage[other].order - 1;
    end;
  end;
  if head.kind != op_none then
    head.order := head.order - 1;
  end;

  if stage[a].kind != op_release & held[s][x] & !stage[a].present then
    error "response omits a cluster that holds the line";
  end;
  if stage[a].kind = op_allocate & !stage[a].failed then
    held[s][x] := true;
  end;
end;

-- ============================================================================
-- Issue
-- ============================================================================

procedure issue_walk();
var s : set_t;
begin
  s := pointer;
  stage[1].kind := op_walk;
  stage[1].set := s;
  for w : way_t do
    read_here[w] := retiring[w];
    if retiring[w] & isundefined(start[w]) then
      start[w] := s;
    end;
  end;
  walk_due := false;
end;

procedure issue_scrub();
begin
  stage[1].kind := op_scrub;
  stage[1].set := scrub_set;
  stage[1].way := scrub_way;
  for w : way_t do
    stage[1].active[w] := !retired[w];
  end;
end;

procedure issue_request();
begin
  stage[1].kind := head.kind;
  stage[1].set := head.set;
  stage[1].tag := head.tag;
  stage[1].order := head.order;

  -- The retired and walked masks are taken at issue. A walk read that
  -- issues behind a lookup of its set would otherwise hide the entry from
  -- it before the tracker entry is filled, and the walk read that retires
  -- a way would hide an uncorrectable entry from the reads ahead of it.
  for w : way_t do
    stage[1].hittable[w] := can_hit(w, head.set);
    stage[1].active[w] := !retired[w];
  end;
  if head.kind = op_allocate then
    reserve();
    stage[1].reserved := 1;
  end;
  undefine head;
  head.kind := op_none;
end;

-- Walked entries take free tracker entries and credits before any
-- allocate, so an allocate stands back from a due walk read until the last
-- walked entry of its set is in the tracker.
function can_issue_request() : boolean;
begin
  if head.kind = op_none then
    return false;
  end;
  if held_by_write(head.set) | held_by_walk(head.set) then
    return false;
  end;
  if head.kind = op_allocate then
    return !walk_due & !walk_busy()
           & free_trackers() > 0 & free_credits() > 0;
  end;
  return true;
end;

-- The scrub word takes the tag return bus two cycles after issue, so the
-- scrub does not issue two cycles after an allocate, whose victim takes it
-- four cycles after issue.
function can_issue_scrub() : boolean;
begin
  return scrub_busy & !held_by_write(scrub_set) & !held_by_walk(scrub_set)
         & stage[3].kind != op_allocate;
end;

procedure issue(slot_taken : boolean);
var s : set_t;
begin
  undefine stage[1];
  stage[1].kind := op_none;
  if slot_taken then
    return;
  end;

  -- errors in retired ways are ignored, but an issued scrub keeps the
  -- register until its write slot
  if scrub_busy & retired[scrub_way]
     & !exists a : age_t do stage[a].kind = op_scrub end then
    scrub_busy := false;
    undefine scrub_set;
    undefine scrub_way;
  end;

  if walk_due & !held_by_write(pointer) then
    issue_walk();
  elsif can_issue_scrub() then
    issue_scrub();
  elsif can_issue_request() then
    issue_request();
  end;

  -- a set is never read while a read-modify-write of it is in flight
  if stage[1].kind != op_none then
    s := stage[1].set;
    if write_pending[s] then
      error "set read before the write of its read-modify-write";
    end;
    if is_modify(stage[1].kind) then
      write_pending[s] := true;
    end;
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================

procedure clock(arrival : request_t);
var bus : 0..3;
var slot_taken : boolean;
var incoming : request_t;
begin
  -- stages, oldest first
  bus := 0;
  for a : age_t do
    if stage[LAST_AGE + 1 - a].kind != op_none then
      switch LAST_AGE + 1 - a
        case 5:
          if is_request(stage[5].kind) then
            respond(5);
          end;
        case 4:
          bus := bus + victim_return(4);
          if is_modify(stage[4].kind) then
            stage_write(4);
          end;
          finish(4);
        case 3:
          stage_select(3);
        case 2:
          if stage[2].kind = op_scrub then
            bus := bus + 1;
          end;
          stage_compare(2);
      end;
    end;
  end;
  bus := bus + walk_return(bus);
  if bus > 1 then
    error "two tags on the tag return bus in one cycle";
  end;

  -- Nothing reads a retired way once the reads issued before its
  -- retirement have passed stage M, so its entries are cleared to keep the
  -- state count down.
  for w : way_t do
    if retired[w]
       & !(stage[1].kind != op_none & stage[1].kind != op_walk
           & stage[1].active[w]) then
      for other : set_t do
        if entry[other][w].valid & entry[other][w].fault = uncorrectable
           & !invalidated[w][other] & !poisoned[other] then
          error "line of an uncorrectable entry given up without poison";
        end;
        entry[other][w].valid := false;
        undefine entry[other][w].tag;
        entry[other][w].fault := clean;
        counted[other][w] := false;
      end;
      undefine invalidated[w];
    end;
  end;

  -- shift
  slot_taken := is_modify(stage[4].kind);
  for a : age_t do
    if a < LAST_AGE then
      stage[LAST_AGE + 1 - a] := stage[LAST_AGE - a];
    end;
  end;
  issue(slot_taken);

  -- The walk read is due in the cycle after the walk has released its set,
  -- so that an allocate can issue in the cycle of the release.
  if walk_active() & !walk_busy() then
    walk_due := true;
  end;

  -- next request into the queue head
  if head.kind = op_none & arrival.kind != op_none then
    incoming := arrival;
    incoming.order := requests_in_flight();
    head := incoming;
    if arrival.kind = op_release then
      held[arrival.set][arrival.tag] := false;
    end;
  end;
end;

-- Requests meet only on one set, so a second request in flight goes to the
-- set of the first, and only while no way is retiring and no error is
-- present. The home agent releases a line only after the response of its
-- allocate.
function request_allowed(kind : kind_t; s : set_t; x : tag_t) : boolean;
var leaving : 0..1;
var limit : 1..REQUEST_LIMIT;
begin
  leaving := 0;
  if is_request(stage[LAST_AGE].kind) then
    leaving := 1;
  end;
  limit := REQUEST_LIMIT;
  if walk_active() | !error_free() then
    limit := 1;
  end;
  return is_request(kind) & !stopped()
         & requests_in_flight() - leaving < limit
         & (head.kind != op_none -> head.set = s)
         & forall a : age_t do
             (a < LAST_AGE & is_request(stage[a].kind)) -> stage[a].set = s
           end
         & (kind = op_release -> held[s][x]
                                 & !request_in_flight(s, x, op_allocate));
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for s : set_t do
    for w : way_t do
      entry[s][w].valid := false;
      undefine entry[s][w].tag;
      entry[s][w].fault := clean;
      counted[s][w] := false;
    end;
    for n : 0..2 do
      tree[s][n] := false;
    end;
    poisoned[s] := false;
    write_pending[s] := false;
    for x : tag_t do
      held[s][x] := false;
    end;
  end;

  undefine head;
  head.kind := op_none;
  for a : age_t do
    undefine stage[a];
    stage[a].kind := op_none;
  end;

  scrub_busy := false;
  undefine scrub_set;
  undefine scrub_way;

  undefine invalidated;
  for w : way_t do
    retiring[w] := false;
    retired[w] := false;
    undefine start[w];
    read_here[w] := false;
    waiting[w] := false;
    undefine walk_tag[w];
  end;
  pointer := 0;
  walk_due := false;

  for t : tracker_t do
    tracker[t].busy := false;
    undefine tracker[t].set;
    undefine tracker[t].tag;
  end;
  tracker_reserved := 0;
  credits := CREDIT_COUNT;
  credit_reserved := 0;
end;

-- ============================================================================
-- Cycle
-- ============================================================================

-- One rule a cycle for each request that can arrive
rule "cycle"
  true
==>
var arrival : request_t;
begin
  undefine arrival;
  arrival.kind := op_none;
  clock(arrival);
end;

ruleset kind : kind_t; s : set_t; x : tag_t do

  rule "cycle with a request"
    request_allowed(kind, s, x)
  ==>
  var arrival : request_t;
  begin
    undefine arrival;
    arrival.kind := kind;
    arrival.set := s;
    arrival.tag := x;
    clock(arrival);
  end;

end;

-- ============================================================================
-- Events between cycles
-- ============================================================================

-- The mesh stop returns the credit and the completion together, after the
-- cluster has dropped the line.
ruleset t : tracker_t do

  rule "mesh stop completes a back-invalidate"
    tracker[t].busy
  ==>
  begin
    if credits = CREDIT_COUNT then
      error "credit returned above the count";
    end;
    credits := credits + 1;
    held[tracker[t].set][tracker[t].tag] := false;
    tracker[t].busy := false;
    undefine tracker[t].set;
    undefine tracker[t].tag;
  end;

end;

-- Way 2 never crosses, so a crossing is always accepted. Ways 0 and 1
-- take the first lines of a set, so a walk read can find both valid. Way 1
-- crosses only after way 0, which leaves out the mirror image of each case.
ruleset w : way_t do

  rule "bucket crosses the threshold"
    w < 2 & !retired[w] & !retiring[w] & !stopped()
    & (w = 1 -> retiring[0] | retired[0])
  ==>
  begin
    retiring[w] := true;
    for s : set_t do
      invalidated[w][s] := false;
    end;
  end;

end;

-- One error at a time, in set 0, and none once a set is poisoned
ruleset w : way_t; kind : fault_t do

  rule "bit error in an entry"
    kind != clean & entry[0][w].valid & !retired[w] & error_free()
  ==>
  begin
    entry[0][w].fault := kind;
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "tracker and credit counts"
  tracker_reserved + outstanding() <= TRACKER_COUNT
  & credit_reserved <= credits
  & credits + outstanding() = CREDIT_COUNT;

invariant "a way in service remains"
  in_service_count() >= 1;

-- Each blocked operation can always become ready to issue again. Issue
-- priority then takes it in a bounded number of cycles, because a walk read
-- holds the slot for one cycle a set and every write follows a read. The
-- walk can always reach its end.
liveness "queue head becomes ready"
  can_issue_request() | head.kind = op_none;

liveness "retirement walk ends"
  !walk_due & !walk_busy();

liveness "scrub becomes ready"
  !scrub_busy | (!held_by_write(scrub_set) & !held_by_walk(scrub_set)
                 & stage[2].kind != op_allocate);
