-- ============================================================================
-- sf_messages.m   Manaus-SF message protocol model
-- ============================================================================

const
  CLUSTER_COUNT : 2;
  CORE_COUNT    : 2;
  LINE_COUNT    : 2;
  WAY_COUNT     : 1;
  TRACKER_COUNT : 2;
  CREDIT_COUNT  : 1;
  QUEUE_DEPTH   : 2;
  MISS_LIMIT    : 2;

type
  cluster_t  : scalarset(CLUSTER_COUNT);
  line_t     : scalarset(LINE_COUNT);
  tracker_t  : scalarset(TRACKER_COUNT);
  way_t      : 0..WAY_COUNT-1;
  count_t    : 0..CORE_COUNT;
  presence_t : array[cluster_t] of boolean;

  opcode_t : enum { op_lookup, op_allocate, op_release };

  request_t : record
    opcode  : opcode_t;
    line    : line_t;
    cluster : cluster_t;
  end;

  response_t : record
    opcode   : opcode_t;
    line     : line_t;
    hit      : boolean;
    pending  : boolean;
    presence : presence_t;
  end;

  entry_t : record
    valid    : boolean;
    line     : line_t;
    presence : presence_t;
  end;

  tracker_entry_t : record
    busy   : boolean;
    line   : line_t;
    vector : presence_t;
  end;

  back_invalidate_t : record
    tracker : tracker_t;
    line    : line_t;
    vector  : presence_t;
  end;

  job_t : record
    active  : boolean;
    line    : line_t;
    waiting : presence_t;
  end;

  snoop_t : record
    sent : boolean;
    line : line_t;
  end;

  -- The L2 caches of a cluster are interchangeable, so each cluster keeps
  -- only the number of its L2 caches in each state of a line.
  cores_t : record
    valid          : count_t;
    miss           : count_t;
    miss_doomed    : count_t;
    granted        : count_t;
    granted_doomed : count_t;
  end;

  notice_t  : enum { notice_none, notice_sent, notice_taken };
  home_op_t : enum { home_idle, home_lookup, home_allocate, home_release };

  home_line_t : record
    op      : home_op_t;
    cluster : cluster_t;
    doomed  : boolean;
  end;

var
  -- clusters and L2 caches
  cores  : array[cluster_t] of array[line_t] of cores_t;
  notice : array[cluster_t] of array[line_t] of notice_t;

  -- home agent
  home        : array[line_t] of home_line_t;
  order       : array[0..QUEUE_DEPTH-1] of line_t;
  order_count : 0..QUEUE_DEPTH;

  -- slice
  queue       : array[0..QUEUE_DEPTH-1] of request_t;
  queue_count : 0..QUEUE_DEPTH;
  entry       : array[way_t] of entry_t;
  tracker     : array[tracker_t] of tracker_entry_t;
  credits     : 0..CREDIT_COUNT;

  -- mesh stop
  buffer        : array[0..CREDIT_COUNT-1] of back_invalidate_t;
  buffer_count  : 0..CREDIT_COUNT;
  job           : array[tracker_t] of job_t;
  snoop         : array[cluster_t] of array[tracker_t] of snoop_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function served(c : cluster_t; x : line_t) : boolean;
begin
  return (home[x].op = home_lookup | home[x].op = home_allocate)
         & home[x].cluster = c;
end;

-- L2 caches of the cluster that hold the line or will be granted it
function cluster_holds(c : cluster_t; x : line_t) : boolean;
begin
  return cores[c][x].valid > 0 | cores[c][x].granted > 0;
end;

-- L2 caches of the cluster that hold the line or have a miss of it
function cluster_uses(c : cluster_t; x : line_t) : boolean;
begin
  return cores[c][x].valid > 0
         | cores[c][x].miss > 0 | cores[c][x].miss_doomed > 0
         | served(c, x)
         | cores[c][x].granted > 0 | cores[c][x].granted_doomed > 0;
end;

function busy_cores(c : cluster_t) : 0..CORE_COUNT*LINE_COUNT;
var count : 0..CORE_COUNT*LINE_COUNT;
begin
  count := 0;
  for x : line_t do
    count := count + cores[c][x].valid
                   + cores[c][x].miss + cores[c][x].miss_doomed
                   + cores[c][x].granted + cores[c][x].granted_doomed;
    if served(c, x) then
      count := count + 1;
    end;
  end;
  return count;
end;

function misses_outstanding() : 0..CLUSTER_COUNT*CORE_COUNT;
var count : 0..CLUSTER_COUNT*CORE_COUNT;
begin
  count := 0;
  for c : cluster_t do
    for x : line_t do
      count := count + cores[c][x].miss + cores[c][x].miss_doomed
                     + cores[c][x].granted + cores[c][x].granted_doomed;
      if served(c, x) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function reported(c : cluster_t; x : line_t) : boolean;
begin
  return (exists w : way_t do
            entry[w].valid & entry[w].line = x & entry[w].presence[c]
          end)
       | (exists t : tracker_t do
            tracker[t].busy & tracker[t].line = x & tracker[t].vector[c]
          end);
end;

function hit_way(x : line_t) : 0..WAY_COUNT;
begin
  for w : way_t do
    if entry[w].valid & entry[w].line = x then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function free_tracker() : boolean;
begin
  return exists t : tracker_t do !tracker[t].busy end;
end;

-- ============================================================================
-- Home agent messages
-- ============================================================================

procedure send_request(op : opcode_t; x : line_t; c : cluster_t);
begin
  if queue_count = QUEUE_DEPTH | order_count = QUEUE_DEPTH then
    error "request queue overflow";
  end;
  queue[queue_count].opcode := op;
  queue[queue_count].line := x;
  queue[queue_count].cluster := c;
  queue_count := queue_count + 1;
  order[order_count] := x;
  order_count := order_count + 1;
end;

procedure home_receives(answer : response_t);
var x : line_t;
var c : cluster_t;
begin
  x := answer.line;
  if order_count = 0 | order[0] != x then
    error "response out of request order";
  end;
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    else
      undefine order[i];
    end;
  end;
  order_count := order_count - 1;

  -- inclusion as the home agent sees it
  for other : cluster_t do
    if cluster_holds(other, x) & !answer.presence[other] then
      error "response omits a cluster that holds the line";
    end;
  end;

  c := home[x].cluster;
  switch answer.opcode
    case op_lookup:
      if home[x].op != home_lookup then
        error "lookup response without a lookup";
      end;
      home[x].op := home_allocate;
      send_request(op_allocate, x, c);
      return;

    case op_allocate:
      if home[x].op != home_allocate then
        error "allocate response without an allocate";
      end;
      if home[x].doomed then
        cores[c][x].granted_doomed := cores[c][x].granted_doomed + 1;
      else
        cores[c][x].granted := cores[c][x].granted + 1;
      end;

    case op_release:
      if home[x].op != home_release then
        error "release response without a release";
      end;
      notice[c][x] := notice_none;
  end;
  home[x].op := home_idle;
  undefine home[x].cluster;
  undefine home[x].doomed;
end;

-- ============================================================================
-- Slice messages
-- ============================================================================

procedure pop_request();
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  queue_count := queue_count - 1;
end;

-- Presence before the request, ORed with every outstanding back-invalidate
-- of the line
procedure respond(x : line_t; op : opcode_t; w : 0..WAY_COUNT);
var answer : response_t;
begin
  answer.opcode := op;
  answer.line := x;
  answer.hit := w < WAY_COUNT;
  answer.pending := false;
  for c : cluster_t do
    answer.presence[c] := false;
    if w < WAY_COUNT then
      answer.presence[c] := entry[w].presence[c];
    end;
  end;
  for t : tracker_t do
    if tracker[t].busy & tracker[t].line = x then
      answer.pending := true;
      for c : cluster_t do
        answer.presence[c] := answer.presence[c] | tracker[t].vector[c];
      end;
    end;
  end;
  home_receives(answer);
end;

procedure send_back_invalidate(x : line_t; vector : presence_t);
var filled : boolean;
begin
  if credits = 0 | buffer_count = CREDIT_COUNT then
    error "back-invalidate sent without a credit";
  end;
  credits := credits - 1;
  filled := false;
  for t : tracker_t do
    if !filled & !tracker[t].busy then
      tracker[t].busy := true;
      tracker[t].line := x;
      tracker[t].vector := vector;
      buffer[buffer_count].tracker := t;
      buffer[buffer_count].line := x;
      buffer[buffer_count].vector := vector;
      buffer_count := buffer_count + 1;
      filled := true;
    end;
  end;
  if !filled then
    error "back-invalidate sent without a tracker entry";
  end;
end;

-- Credits and completions reach the slice in the cycle they are sent. A
-- delay on the way would only hold a credit or a tracker entry longer.
procedure slice_receives_completion(t : tracker_t);
begin
  if !tracker[t].busy then
    error "completion for a free tracker entry";
  end;
  tracker[t].busy := false;
  undefine tracker[t].line;
  undefine tracker[t].vector;
end;

procedure slice_receives_credit();
begin
  if credits = CREDIT_COUNT then
    error "credit returned above the count";
  end;
  credits := credits + 1;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for c : cluster_t do
    for x : line_t do
      cores[c][x].valid := 0;
      cores[c][x].miss := 0;
      cores[c][x].miss_doomed := 0;
      cores[c][x].granted := 0;
      cores[c][x].granted_doomed := 0;
      notice[c][x] := notice_none;
    end;
  end;
  for x : line_t do
    home[x].op := home_idle;
    undefine home[x].cluster;
    undefine home[x].doomed;
  end;
  undefine order;
  order_count := 0;

  undefine queue;
  queue_count := 0;
  for w : way_t do
    entry[w].valid := false;
    undefine entry[w].line;
    undefine entry[w].presence;
  end;
  for t : tracker_t do
    tracker[t].busy := false;
    undefine tracker[t].line;
    undefine tracker[t].vector;
  end;
  credits := CREDIT_COUNT;

  undefine buffer;
  buffer_count := 0;
  for t : tracker_t do
    job[t].active := false;
    undefine job[t].line;
    undefine job[t].waiting;
    for c : cluster_t do
      snoop[c][t].sent := false;
      undefine snoop[c][t].line;
    end;
  end;
end;

-- ============================================================================
-- Clusters and L2 caches
-- ============================================================================

ruleset c : cluster_t; x : line_t do

  -- An L2 holds or misses one line at a time, and at most two misses are
  -- outstanding in the system. A cluster sends no miss of a line while its
  -- eviction notice of that line is unanswered, because the two messages
  -- can pass each other.
  rule "core misses"
    busy_cores(c) < CORE_COUNT
    & notice[c][x] = notice_none
    & misses_outstanding() < MISS_LIMIT
  ==>
  begin
    cores[c][x].miss := cores[c][x].miss + 1;
  end;

  -- A core that is granted a line after its back-invalidate uses the data
  -- once and drops the line.
  rule "core receives grant"
    cores[c][x].granted > 0
  ==>
  begin
    cores[c][x].granted := cores[c][x].granted - 1;
    cores[c][x].valid := cores[c][x].valid + 1;
  end;

  rule "core receives doomed grant"
    cores[c][x].granted_doomed > 0
  ==>
  begin
    cores[c][x].granted_doomed := cores[c][x].granted_doomed - 1;
  end;

  -- The notice is sent only when no other L2 of the cluster holds the line
  -- or has a miss of it outstanding.
  rule "core evicts"
    cores[c][x].valid > 0
  ==>
  begin
    cores[c][x].valid := cores[c][x].valid - 1;
    if !cluster_uses(c, x) then
      if notice[c][x] != notice_none then
        error "second eviction notice of one line";
      end;
      notice[c][x] := notice_sent;
    end;
  end;

end;

ruleset c : cluster_t; t : tracker_t do

  rule "cluster receives back-invalidate"
    snoop[c][t].sent
  ==>
  var x : line_t;
  begin
    x := snoop[c][t].line;
    snoop[c][t].sent := false;
    undefine snoop[c][t].line;

    -- drop the line and doom every outstanding miss of it
    cores[c][x].valid := 0;
    cores[c][x].miss_doomed := cores[c][x].miss_doomed + cores[c][x].miss;
    cores[c][x].miss := 0;
    cores[c][x].granted_doomed := cores[c][x].granted_doomed
                                  + cores[c][x].granted;
    cores[c][x].granted := 0;
    if served(c, x) then
      home[x].doomed := true;
    end;

    -- acknowledge to the mesh stop
    if !job[t].active then
      error "acknowledge without a back-invalidate";
    end;
    if !job[t].waiting[c] then
      error "acknowledge from a cluster that was not snooped";
    end;
    job[t].waiting[c] := false;
    if forall other : cluster_t do !job[t].waiting[other] end then
      job[t].active := false;
      undefine job[t].line;
      undefine job[t].waiting;
      slice_receives_completion(t);
    end;
  end;

end;

-- ============================================================================
-- Home agent
-- ============================================================================

-- One transaction a line at a time. A miss is looked up, then allocated,
-- then granted.
ruleset c : cluster_t; x : line_t; doomed : boolean do

  rule "home takes miss"
    home[x].op = home_idle & queue_count < QUEUE_DEPTH
    & (doomed -> cores[c][x].miss_doomed > 0)
    & (!doomed -> cores[c][x].miss > 0)
  ==>
  begin
    if doomed then
      cores[c][x].miss_doomed := cores[c][x].miss_doomed - 1;
    else
      cores[c][x].miss := cores[c][x].miss - 1;
    end;
    home[x].op := home_lookup;
    home[x].cluster := c;
    home[x].doomed := doomed;
    send_request(op_lookup, x, c);
  end;

end;

ruleset c : cluster_t; x : line_t do

  rule "home takes eviction notice"
    notice[c][x] = notice_sent & home[x].op = home_idle
    & queue_count < QUEUE_DEPTH
  ==>
  begin
    notice[c][x] := notice_taken;
    home[x].op := home_release;
    home[x].cluster := c;
    undefine home[x].doomed;
    send_request(op_release, x, c);
  end;

end;

-- ============================================================================
-- Slice
-- ============================================================================

rule "slice answers lookup"
  queue_count > 0 & queue[0].opcode = op_lookup
==>
var x : line_t;
begin
  x := queue[0].line;
  pop_request();
  respond(x, op_lookup, hit_way(x));
end;

-- With every way valid the victim is any way, which stands for the
-- replacement tree.
ruleset victim : way_t do

  rule "slice answers allocate"
    queue_count > 0 & queue[0].opcode = op_allocate
    & free_tracker() & credits > 0
    & (hit_way(queue[0].line) < WAY_COUNT
       | !entry[victim].valid
       | forall w : way_t do entry[w].valid end)
  ==>
  var x : line_t;
  var c : cluster_t;
  var w : 0..WAY_COUNT;
  begin
    x := queue[0].line;
    c := queue[0].cluster;
    pop_request();
    w := hit_way(x);
    respond(x, op_allocate, w);
    if w < WAY_COUNT then
      entry[w].presence[c] := true;
    else
      if entry[victim].valid then
        send_back_invalidate(entry[victim].line, entry[victim].presence);
      end;
      entry[victim].valid := true;
      entry[victim].line := x;
      for other : cluster_t do
        entry[victim].presence[other] := false;
      end;
      entry[victim].presence[c] := true;
    end;
  end;

end;

rule "slice answers release"
  queue_count > 0 & queue[0].opcode = op_release
==>
var x : line_t;
var c : cluster_t;
var w : 0..WAY_COUNT;
begin
  x := queue[0].line;
  c := queue[0].cluster;
  pop_request();
  w := hit_way(x);
  respond(x, op_release, w);
  if w < WAY_COUNT then
    entry[w].presence[c] := false;
    if forall other : cluster_t do !entry[w].presence[other] end then
      entry[w].valid := false;
      undefine entry[w].line;
      undefine entry[w].presence;
    end;
  end;
end;

-- ============================================================================
-- Mesh stop
-- ============================================================================

rule "mesh stop forwards back-invalidate"
  buffer_count > 0
==>
var request : back_invalidate_t;
begin
  request := buffer[0];
  for i : 0..CREDIT_COUNT-1 do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    else
      undefine buffer[i];
    end;
  end;
  buffer_count := buffer_count - 1;
  slice_receives_credit();

  if job[request.tracker].active then
    error "tracker entry reused while outstanding";
  end;
  job[request.tracker].active := true;
  job[request.tracker].line := request.line;
  job[request.tracker].waiting := request.vector;
  for c : cluster_t do
    if request.vector[c] then
      snoop[c][request.tracker].sent := true;
      snoop[c][request.tracker].line := request.line;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "inclusion"
  forall c : cluster_t do
    forall x : line_t do
      cluster_holds(c, x) -> reported(c, x)
    end
  end;

invariant "credits conserved"
  credits + buffer_count = CREDIT_COUNT;

invariant "valid entry names a cluster"
  forall w : way_t do
    entry[w].valid -> exists c : cluster_t do entry[w].presence[c] end
  end;

invariant "tracker entry busy while its back-invalidate is outstanding"
  forall t : tracker_t do
    job[t].active -> tracker[t].busy
  end;

liveness "every miss is granted"
  forall c : cluster_t do
    forall x : line_t do
      cores[c][x].miss = 0 & cores[c][x].miss_doomed = 0
      & cores[c][x].granted = 0 & cores[c][x].granted_doomed = 0
      & !served(c, x)
    end
  end;
