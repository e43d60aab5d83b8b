-- ============================================================================
-- prefetch.m  Next-line prefetch, miss port and demand-first arbiter
-- ============================================================================

-- One partition with one fetch port, the demand entry of that port (slot 0)
-- and the prefetch entry (slot 4). The address space has two lines, so the
-- next line of LINE_B wraps to LINE_A. Both lines share the one filter set of
-- one way, and LINE_A is the one that gets uploaded. The other seven clusters
-- are one source of demand misses that may be presented at any time. Their
-- lookups can evict the partition's filter entry, and their presence is not
-- kept. Setting a fix constant to false builds the variant that must fail.

const
  QUEUE_DEPTH           : 1;
  MISS_LIMIT            : 2;
  PASS_LIMIT            : 1;
  PROBE_READS_TAGS      : true;
  PROBE_SEES_ENTRIES    : true;
  LOOKUP_SEES_PREFETCH  : true;
  INV_SEES_PREFETCH     : true;
  FLUSH_CLEARS_PREFETCH : true;
  PROMOTE_ON_MERGE      : true;
  PROMOTE_ON_QUEUE      : true;
  PREFETCH_TAG_HELD     : true;

type
  Line        : enum { LINE_A, LINE_B };
  Slot        : enum { DEMAND, PREFETCH };
  Version     : enum { OLD, NEW };
  MissState   : enum { FREE, REQ, WAIT, FILLING };
  PortState   : enum { IDLE, MISS, REPLAY };
  Source      : enum { CLUSTER, OTHERS };
  Outcome     : enum { HIT, FILLING_MATCH, MERGE_DEMAND, MERGE_PREFETCH,
                       ALLOCATE, SLOT_BUSY };
  InvKind     : enum { UPLOAD, VICTIM };
  InvState    : enum { INV_IDLE, INV_HELD, INV_PROBED };
  UploadState : enum { UP_NONE, UP_WRITTEN, UP_OPEN, UP_CLOSED };
  QueueIndex  : 0..QUEUE_DEPTH - 1;
  QueueCount  : 0..QUEUE_DEPTH;
  HeldIndex   : 0..1;
  HeldCount   : 0..2;
  MissCount   : 0..MISS_LIMIT + 1;
  PassCount   : 0..PASS_LIMIT + 1;

  CacheLine : record
    valid   : boolean;
    version : Version;
  end;

  MissEntry : record
    state         : MissState;
    line          : Line;
    waiting       : boolean;
    upload_poison : boolean;
    victim_poison : boolean;
    version       : Version;
  end;

  Port : record
    state        : PortState;
    line         : Line;
    after_launch : boolean;
    misses       : MissCount;
  end;

  Probe : record
    valid : boolean;
    line  : Line;
  end;

  MissPort : record
    valid    : boolean;
    slot     : Slot;
    prefetch : boolean;
  end;

  Request : record
    source : Source;
    slot   : Slot;
    line   : Line;
  end;

  L2Register : record
    valid   : boolean;
    request : Request;
  end;

  HeldTag : record
    count : HeldCount;
    line  : array[HeldIndex] of Line;
    stale : boolean;
  end;

  Invalidation : record
    valid : boolean;
    line  : Line;
    kind  : InvKind;
  end;

  InvUnit : record
    state : InvState;
    line  : Line;
    kind  : InvKind;
    match : boolean;
  end;

  FilterWay : record
    valid : boolean;
    line  : Line;
  end;

  VictimEntry : record
    valid : boolean;
    line  : Line;
  end;

  UploadEntry : record
    state     : UploadState;
    looked_up : boolean;
    waiting   : boolean;
  end;

var
  cache        : array[Line] of CacheLine;
  entry        : array[Slot] of MissEntry;
  port         : Port;
  probe        : Probe;
  miss_port    : MissPort;
  others_valid : boolean;
  others_line  : Line;
  last_grant   : Source;
  passed       : PassCount;
  queue_count  : QueueCount;
  queue        : array[QueueIndex] of Request;
  l2_request   : L2Register;
  held         : array[Slot] of HeldTag;
  inv_queue    : Invalidation;
  inv_unit     : InvUnit;
  filter       : FilterWay;
  victim       : VictimEntry;
  upload       : UploadEntry;
  l2_version   : Version;
  launched     : boolean;
  flushed      : boolean;
  reset_taken  : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function next_line(l : Line) : Line;
begin
  if l = LINE_A then
    return LINE_B;
  end;
  return LINE_A;
end;

function version_of(l : Line) : Version;
begin
  if l = LINE_A then
    return l2_version;
  end;
  return OLD;
end;

function busy(s : Slot) : boolean;
begin
  return entry[s].state != FREE;
end;

function live(s : Slot) : boolean;
begin
  return (entry[s].state = REQ | entry[s].state = WAIT)
         & !entry[s].upload_poison & !entry[s].victim_poison;
end;

function seen(s : Slot) : boolean;
begin
  return s = DEMAND | LOOKUP_SEES_PREFETCH;
end;

-- A demand request waits for the miss port while the demand entry is REQ or
-- while the port has merged with a prefetch that is not yet transferred.
function demand_waits() : boolean;
begin
  return entry[DEMAND].state = REQ
         | (entry[PREFETCH].state = REQ & entry[PREFETCH].waiting);
end;

function queued(s : Slot) : boolean;
begin
  return (exists i : QueueIndex do
            i < queue_count & queue[i].source = CLUSTER & queue[i].slot = s
          end)
         | (l2_request.valid & l2_request.request.source = CLUSTER
            & l2_request.request.slot = s);
end;

-- Outstanding bit of tag {cluster, slot}, set from grant to the last beat
function outstanding(s : Slot) : boolean;
begin
  if s = PREFETCH & !PREFETCH_TAG_HELD then
    return false;
  end;
  return queued(s) | held[s].count > 0;
end;

function cluster_eligible() : boolean;
begin
  return miss_port.valid & !outstanding(miss_port.slot);
end;

function cluster_demand() : boolean;
begin
  return cluster_eligible() & !miss_port.prefetch;
end;

function queue_room() : boolean;
begin
  return queue_count < QUEUE_DEPTH;
end;

procedure free_entry(s : Slot);
begin
  entry[s].state := FREE;
  undefine entry[s].line;
  undefine entry[s].waiting;
  undefine entry[s].upload_poison;
  undefine entry[s].victim_poison;
  undefine entry[s].version;
end;

procedure allocate_entry(s : Slot; l : Line; w : boolean);
begin
  entry[s].state         := REQ;
  entry[s].line          := l;
  entry[s].waiting       := w;
  entry[s].upload_poison := false;
  entry[s].victim_poison := false;
  undefine entry[s].version;
end;

procedure finish_port();
begin
  port.state := IDLE;
  undefine port.line;
  undefine port.after_launch;
  undefine port.misses;
end;

procedure clear_miss_port();
begin
  miss_port.valid := false;
  undefine miss_port.slot;
  undefine miss_port.prefetch;
end;

procedure clear_probe();
begin
  probe.valid := false;
  undefine probe.line;
end;

-- Miss port: demand entry first, and a presented request stays until its
-- transfer. A presented prefetch turns to demand once a demand waits on it.
procedure update_miss_port();
begin
  if !miss_port.valid then
    if entry[DEMAND].state = REQ then
      miss_port.valid    := true;
      miss_port.slot     := DEMAND;
      miss_port.prefetch := false;
    elsif entry[PREFETCH].state = REQ then
      miss_port.valid    := true;
      miss_port.slot     := PREFETCH;
      miss_port.prefetch := !(PROMOTE_ON_MERGE & entry[PREFETCH].waiting);
    end;
  end;
  if miss_port.valid & miss_port.prefetch then
    if (PROMOTE_ON_MERGE & entry[PREFETCH].waiting)
       | (PROMOTE_ON_QUEUE & entry[DEMAND].state = REQ) then
      miss_port.prefetch := false;
    end;
  end;
end;

procedure deliver(s : Slot; v : Version);
begin
  assert port.state = MISS "ops delivered to a port with no request waiting";
  assert port.line = entry[s].line "ops of another line delivered to a port";
  assert !(port.after_launch & entry[s].line = LINE_A & v = OLD)
    "old code delivered to a fetch issued after the launch";
  finish_port();
end;

procedure count_miss();
begin
  port.state := MISS;
  if port.misses <= MISS_LIMIT then
    port.misses := port.misses + 1;
  end;
end;

function lookup(l : Line) : Outcome;
begin
  if cache[l].valid then
    return HIT;
  end;
  if exists s : Slot do
       seen(s) & entry[s].state = FILLING & entry[s].line = l
     end then
    return FILLING_MATCH;
  end;
  if live(DEMAND) & entry[DEMAND].line = l then
    return MERGE_DEMAND;
  end;
  if seen(PREFETCH) & live(PREFETCH) & entry[PREFETCH].line = l then
    return MERGE_PREFETCH;
  end;
  if !busy(DEMAND) then
    return ALLOCATE;
  end;
  return SLOT_BUSY;
end;

-- Lookup of the port's request in its tag cycle and miss decision
procedure resolve(o : Outcome);
var l : Line;
begin
  l := port.line;
  switch o
  case HIT:
    assert !(launched & l = LINE_A & cache[l].version = OLD)
      "hit on old code after the launch";
    finish_port();
  case FILLING_MATCH, SLOT_BUSY:
    port.state := REPLAY;
  case MERGE_DEMAND:
    entry[DEMAND].waiting := true;
    count_miss();
  case MERGE_PREFETCH:
    entry[PREFETCH].waiting := true;
    count_miss();
  case ALLOCATE:
    allocate_entry(DEMAND, l, true);
    count_miss();
    if !probe.valid & !busy(PREFETCH) then
      probe.valid := true;
      probe.line  := next_line(l);
    end;
  end;
  update_miss_port();
end;

procedure send_invalidation(l : Line; k : InvKind);
begin
  assert !inv_queue.valid "invalidation queue overflow";
  inv_queue.valid := true;
  inv_queue.line  := l;
  inv_queue.kind  := k;
end;

procedure try_close();
begin
  if upload.state = UP_OPEN & upload.looked_up & !upload.waiting then
    upload.state := UP_CLOSED;
    undefine upload.looked_up;
    undefine upload.waiting;
  end;
end;

procedure pop_queue();
begin
  for i : QueueIndex do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure push_queue(r : Request);
begin
  assert queue_count < QUEUE_DEPTH "granted miss queue overflow";
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

procedure clear_core();
begin
  for l : Line do
    cache[l].valid := false;
    undefine cache[l].version;
  end;
  for s : Slot do
    free_entry(s);
  end;
  finish_port();
  clear_probe();
  clear_miss_port();
  others_valid := false;
  undefine others_line;
  last_grant := OTHERS;
  passed := 0;
  queue_count := 0;
  undefine queue;
  l2_request.valid := false;
  undefine l2_request.request;
  inv_queue.valid := false;
  undefine inv_queue.line;
  undefine inv_queue.kind;
  inv_unit.state := INV_IDLE;
  undefine inv_unit.line;
  undefine inv_unit.kind;
  undefine inv_unit.match;
  filter.valid := false;
  undefine filter.line;
  victim.valid := false;
  undefine victim.line;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "power-on reset"
begin
  clear_core();
  for s : Slot do
    held[s].count := 0;
    undefine held[s].line;
    held[s].stale := false;
  end;
  upload.state := UP_NONE;
  undefine upload.looked_up;
  undefine upload.waiting;
  l2_version := OLD;
  launched := false;
  flushed := false;
  reset_taken := false;
end;

-- A core reset alone keeps every request that L2 has taken, as stale, and
-- aborts the open upload, which the command processor sends again. A run has
-- at most one core reset and one flush, so that neither can stand in for the
-- progress that the liveness properties ask for.
rule "core reset"
  !reset_taken
==>
begin
  reset_taken := true;
  clear_core();
  for s : Slot do
    if held[s].count > 0 then
      held[s].stale := true;
    end;
  end;
  if upload.state = UP_OPEN then
    upload.state := UP_WRITTEN;
    undefine upload.looked_up;
    undefine upload.waiting;
  end;
end;

-- ============================================================================
-- Partition
-- ============================================================================

ruleset l : Line do

  rule "fetch"
    port.state = IDLE
  ==>
  begin
    port.line         := l;
    port.after_launch := launched;
    port.misses       := 0;
    resolve(lookup(l));
  end;

  rule "silent eviction"
    cache[l].valid
  ==>
  begin
    cache[l].valid := false;
    undefine cache[l].version;
  end;

end;

rule "replay"
  port.state = REPLAY
  & lookup(port.line) != FILLING_MATCH & lookup(port.line) != SLOT_BUSY
==>
begin
  resolve(lookup(port.line));
end;

rule "flush"
  port.state != IDLE & !flushed
==>
begin
  flushed := true;
  if busy(DEMAND) then
    entry[DEMAND].waiting := false;
  end;
  if FLUSH_CLEARS_PREFETCH & busy(PREFETCH) then
    entry[PREFETCH].waiting := false;
  end;
  finish_port();
end;

-- Probe of the next line in a free tag cycle
rule "prefetch probe"
  probe.valid
==>
var l : Line;
    present : boolean;
    pending : boolean;
begin
  l := probe.line;
  assert !busy(PREFETCH) "probe with the prefetch entry busy";
  present := PROBE_READS_TAGS & cache[l].valid;
  pending := PROBE_SEES_ENTRIES & busy(DEMAND) & entry[DEMAND].line = l;
  if !present & !pending then
    allocate_entry(PREFETCH, l, false);
  end;
  clear_probe();
  update_miss_port();
end;

ruleset s : Slot do

  -- Tag write at t+4 and delivery of the beats
  rule "fill tag write"
    entry[s].state = FILLING
  ==>
  var l : Line;
      v : Version;
  begin
    l := entry[s].line;
    v := entry[s].version;
    if entry[s].upload_poison then
      if entry[s].waiting then
        port.state := REPLAY;
      end;
    else
      if !entry[s].victim_poison then
        assert !cache[l].valid "a line cached in two ways";
        cache[l].valid   := true;
        cache[l].version := v;
      end;
      if entry[s].waiting then
        deliver(s, v);
      end;
    end;
    free_entry(s);
    update_miss_port();
  end;

end;

-- Invalidation unit
rule "invalidation accepted"
  inv_queue.valid & inv_unit.state = INV_IDLE
==>
begin
  inv_unit.state := INV_HELD;
  inv_unit.line  := inv_queue.line;
  inv_unit.kind  := inv_queue.kind;
  inv_queue.valid := false;
  undefine inv_queue.line;
  undefine inv_queue.kind;
end;

rule "invalidation probe"
  inv_unit.state = INV_HELD
==>
var l : Line;
begin
  l := inv_unit.line;
  inv_unit.state := INV_PROBED;
  inv_unit.match := cache[l].valid;
  for s : Slot do
    if busy(s) & entry[s].line = l & (s = DEMAND | INV_SEES_PREFETCH) then
      if inv_unit.kind = UPLOAD then
        entry[s].upload_poison := true;
      else
        entry[s].victim_poison := true;
      end;
    end;
  end;
end;

rule "invalidation clear and acknowledge"
  inv_unit.state = INV_PROBED
==>
var l : Line;
begin
  l := inv_unit.line;
  if inv_unit.match then
    cache[l].valid := false;
    undefine cache[l].version;
  end;

  if inv_unit.kind = UPLOAD then
    if upload.state != UP_OPEN | !upload.waiting | l != LINE_A then
      error "upload acknowledge that no invalidation expects";
    end;
    upload.waiting := false;
    try_close();
  else
    if !victim.valid | victim.line != l then
      error "victim acknowledge that no back-invalidation expects";
    end;
    victim.valid := false;
    undefine victim.line;
  end;

  inv_unit.state := INV_IDLE;
  undefine inv_unit.line;
  undefine inv_unit.kind;
  undefine inv_unit.match;
end;

-- ============================================================================
-- Miss arbiter
-- ============================================================================

ruleset l : Line do

  rule "other clusters present a demand miss"
    !others_valid
  ==>
  begin
    others_valid := true;
    others_line  := l;
  end;

end;

-- Demand first, round robin between the partition and the other clusters.
-- The type travels no further than the grant, since the filter and L2 treat
-- both types alike.
rule "grant partition"
  queue_room() & cluster_eligible()
  & (!others_valid | (cluster_demand() & last_grant = OTHERS))
==>
var r : Request;
    s : Slot;
begin
  s := miss_port.slot;
  assert entry[s].state = REQ "grant of an entry that is not requesting";
  r.source := CLUSTER;
  r.slot   := s;
  r.line   := entry[s].line;
  push_queue(r);
  entry[s].state := WAIT;
  last_grant := CLUSTER;
  passed := 0;
  clear_miss_port();
  update_miss_port();
end;

-- The count holds the grants to other clusters made while a demand request
-- of the partition waited and its tag was free.
rule "grant other clusters"
  queue_room() & others_valid
  & (!cluster_demand() | last_grant = CLUSTER)
==>
var r : Request;
begin
  r.source := OTHERS;
  undefine r.slot;
  r.line   := others_line;
  push_queue(r);
  others_valid := false;
  undefine others_line;
  last_grant := OTHERS;
  if demand_waits() & cluster_eligible() then
    if passed <= PASS_LIMIT then
      passed := passed + 1;
    end;
  else
    passed := 0;
  end;
end;

-- ============================================================================
-- Filter, L2 and upload
-- ============================================================================

-- A lookup needs the victim entry free and room in the L2 request register.
-- Lookups of the other clusters evict the partition's entry but keep no
-- presence of their own.
rule "filter miss lookup"
  queue_count > 0 & !victim.valid & !l2_request.valid
  & (!filter.valid | filter.line = queue[0].line | !inv_queue.valid)
==>
var r : Request;
begin
  r := queue[0];
  pop_queue();
  if filter.valid & filter.line != r.line then
    victim.valid := true;
    victim.line  := filter.line;
    send_invalidation(filter.line, VICTIM);
    filter.valid := false;
    undefine filter.line;
  end;
  if r.source = CLUSTER then
    filter.valid := true;
    filter.line  := r.line;
  end;
  l2_request.valid   := true;
  l2_request.request := r;
end;

rule "L2 takes the request"
  l2_request.valid
==>
var r : Request;
    n : HeldCount;
begin
  r := l2_request.request;
  if r.source = CLUSTER then
    n := held[r.slot].count;
    if n = 2 then
      error "L2 holds two requests of one tag";
    end;
    held[r.slot].line[n] := r.line;
    held[r.slot].count   := n + 1;
  end;
  l2_request.valid := false;
  undefine l2_request.request;
end;

-- Responses come in any order. A stale tag drops one response, both beats.
ruleset s : Slot; i : HeldIndex do

  rule "L2 response"
    i < held[s].count
  ==>
  var l : Line;
  begin
    l := held[s].line[i];
    if i = 0 & held[s].count = 2 then
      held[s].line[0] := held[s].line[1];
    end;
    held[s].count := held[s].count - 1;
    undefine held[s].line[held[s].count];

    if held[s].stale then
      held[s].stale := false;
    else
      if entry[s].state != WAIT then
        error "fill header for a slot that is not waiting";
      end;
      if entry[s].line != l then
        error "fill header for another line";
      end;
      entry[s].state   := FILLING;
      entry[s].version := version_of(l);
    end;
  end;

end;

-- The command processor writes L2 before it sends the line
rule "upload L2 write"
  upload.state = UP_NONE
==>
begin
  upload.state := UP_WRITTEN;
  l2_version := NEW;
end;

rule "upload first line"
  upload.state = UP_WRITTEN
==>
begin
  upload.state     := UP_OPEN;
  upload.looked_up := false;
  upload.waiting   := false;
end;

rule "filter upload lookup"
  upload.state = UP_OPEN & !upload.looked_up
  & !(victim.valid & victim.line = LINE_A)
  & !(filter.valid & filter.line = LINE_A & inv_queue.valid)
==>
begin
  if filter.valid & filter.line = LINE_A then
    send_invalidation(LINE_A, UPLOAD);
    upload.waiting := true;
    filter.valid := false;
    undefine filter.line;
  end;
  upload.looked_up := true;
  try_close();
end;

rule "launch"
  upload.state = UP_CLOSED & !launched
==>
begin
  launched := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "presence covers every cached line"
  forall l : Line do
    cache[l].valid ->
      ((filter.valid & filter.line = l)
       | (victim.valid & victim.line = l)
       | (l = LINE_A & upload.state = UP_OPEN & upload.waiting))
  end;

invariant "no old code cached after the launch"
  launched -> !(cache[LINE_A].valid & cache[LINE_A].version = OLD);

invariant "one unpoisoned miss a line"
  !(busy(DEMAND) & busy(PREFETCH) & entry[DEMAND].line = entry[PREFETCH].line
    & !entry[DEMAND].upload_poison & !entry[DEMAND].victim_poison
    & !entry[PREFETCH].upload_poison & !entry[PREFETCH].victim_poison);

invariant "upload count matches invalidations in flight"
  upload.state = UP_OPEN
    ? upload.waiting = ((inv_queue.valid & inv_queue.kind = UPLOAD)
                        | (inv_unit.state != INV_IDLE & inv_unit.kind = UPLOAD))
    : !((inv_queue.valid & inv_queue.kind = UPLOAD)
        | (inv_unit.state != INV_IDLE & inv_unit.kind = UPLOAD));

invariant "victim matches back-invalidations in flight"
  victim.valid =
    ((inv_queue.valid & inv_queue.kind = VICTIM)
     | (inv_unit.state != INV_IDLE & inv_unit.kind = VICTIM));

invariant "a fetch waits on at most two misses"
  port.state != IDLE -> port.misses <= MISS_LIMIT;

invariant "a demand miss is passed by at most one other grant"
  passed <= PASS_LIMIT;

liveness "every fetch completes" port.state = IDLE;

liveness "prefetch entry frees" entry[PREFETCH].state = FREE;

liveness "victim buffer drains" !victim.valid;

liveness "upload closes" upload.state != UP_OPEN;
