-- ============================================================================
-- rrwc_messages.m    Message-level model of the ordering protocol
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================
const
  SOURCES       : 2;
  OPS           : 3;   -- operations source 0 sends
  OPS_OTHER     : 2;   -- operations every other source sends
  SLOTS         : 2;   -- window slots per source
  LINES         : 2;
  BYTES         : 2;
  OPEN_LINES    : 1;
  CAM_DEPTH     : 2;
  HOLD_DEPTH    : 1;
  AR_DEPTH      : 1;
  EGRESS_DEPTH  : 2;
  TRACKER_DEPTH : 2;
  PIPE_DEPTH    : 2;   -- picked, not yet committed

-- ============================================================================
-- Not modelled
-- ============================================================================
-- Each step is atomic here, so the same-cycle hazards of the pipeline are left
-- to rrwc_pipeline.m.  The slave applies writes in AW order with one ID.
-- Left out: more than two sources, lines and bytes, a store mask of byte 1
-- alone, sequence wrap, duplicate and stray arrivals, stray B responses and
-- retires, resets, the WINDOW and FLUSH_TIMEOUT registers, and the counters.
-- With one open line the LRU choice is never between two lines, and with one
-- hold-queue entry at most one store is between pick and commit.

-- ============================================================================
-- Types
-- ============================================================================
type
  source_t  : 0..SOURCES-1;
  seq_t     : 0..OPS-1;
  count_t   : 0..OPS;
  line_t    : 0..LINES-1;
  byte_t    : 0..BYTES-1;
  tag_t     : 0..SOURCES*OPS;          -- 0 is the value before any store
  cam_t     : 0..CAM_DEPTH-1;
  open_t    : 0..OPEN_LINES-1;
  hold_t    : 0..HOLD_DEPTH-1;
  lru_t     : 0..OPEN_LINES;
  mask_t    : array[byte_t] of boolean;
  data_t    : array[byte_t] of tag_t;
  span_t    : array[source_t] of count_t;   -- seq + 1 of a store, 0 for none

  op_status_t : enum { Absent, Unpacked, Present, Picked, Held,
                       Merged, Complete, Queued, Served, Retired };

  op_t : record
    status : op_status_t;
    load   : boolean;
    line   : line_t;
    mask   : mask_t;
    cam    : cam_t;
  end;

  ref_t : record
    valid  : boolean;
    source : source_t;
    seq    : seq_t;
  end;

  cam_state_t : enum { Free, Reserved, Committed, Read };

  cam_entry_t : record
    state  : cam_state_t;
    source : source_t;
    seq    : seq_t;
    line   : line_t;
  end;

  hold_entry_t : record
    valid  : boolean;
    source : source_t;
    seq    : seq_t;
    match  : array[cam_t] of boolean;
  end;

  open_line_t : record
    valid     : boolean;
    line      : line_t;
    data      : data_t;
    mask      : mask_t;
    first     : span_t;
    last      : span_t;
    recent    : lru_t;               -- 1 is the most recently merged
    timed_out : boolean;
  end;

  write_t : record
    line  : line_t;
    data  : data_t;
    mask  : mask_t;
    first : span_t;
    last  : span_t;
  end;

  tracked_t : record
    valid : boolean;
    line  : line_t;
    first : span_t;                  -- the rest is for checking only
    last  : span_t;
    older : array[0..AR_DEPTH-1] of boolean;
  end;

  read_t : record
    line  : line_t;
    cam   : cam_t;
    ahead : 0..TRACKER_DEPTH;
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  ops           : array[source_t] of array[seq_t] of op_t;
  base          : array[source_t] of count_t;
  pick          : array[source_t] of count_t;
  blocked       : array[source_t] of boolean;
  unpack        : ref_t;

  pipe          : array[0..PIPE_DEPTH-1] of ref_t;
  pipe_count    : 0..PIPE_DEPTH;

  cam           : array[cam_t] of cam_entry_t;
  hold          : array[hold_t] of hold_entry_t;
  open          : array[open_t] of open_line_t;

  egress        : array[0..EGRESS_DEPTH-1] of write_t;
  egress_count  : 0..EGRESS_DEPTH;
  tracker       : array[0..TRACKER_DEPTH-1] of tracked_t;
  tracker_count : 0..TRACKER_DEPTH;
  arq           : array[0..AR_DEPTH-1] of read_t;
  arq_count     : 0..AR_DEPTH;
  ready_flag    : boolean;

  hold_credit    : 0..HOLD_DEPTH;
  ar_credit      : 0..AR_DEPTH;
  egress_credit  : 0..EGRESS_DEPTH;
  tracker_credit : 0..TRACKER_DEPTH;

  fabric        : array[0..TRACKER_DEPTH-1] of write_t;   -- AW taken, B not yet
  fabric_count  : 0..TRACKER_DEPTH;
  memory        : array[line_t] of data_t;
  applied       : array[line_t] of span_t;

-- ============================================================================
-- Helpers
-- ============================================================================
function budget(s : source_t) : count_t;
begin
  return (s = 0 ? OPS : OPS_OTHER);
end;

function tag_of(s : source_t; q : seq_t) : tag_t;
begin
  return 1 + s * OPS + q;
end;

function mask_full(m : mask_t) : boolean;
begin
  return forall b : byte_t do m[b] end;
end;

function pending(c : cam_t) : boolean;
begin
  return cam[c].state = Committed | cam[c].state = Read;
end;

function write_credit_free() : boolean;
begin
  return egress_credit > 0 & tracker_credit > 0
       & !(exists i : open_t do open[i].valid & open[i].timed_out end);
end;

function releasable(h : hold_t) : boolean;
begin
  return hold[h].valid & forall c : cam_t do !hold[h].match[c] end;
end;

-- latest store of source s to line l before seq q that writes byte b
function expected(s : source_t; q : count_t; l : line_t; b : byte_t) : tag_t;
var t : tag_t;
begin
  t := 0;
  for k : seq_t do
    if k < q & ops[s][k].status != Absent & !ops[s][k].load & ops[s][k].line = l
       & ops[s][k].mask[b] then
      t := tag_of(s, k);
    end;
  end;
  return t;
end;

-- a store of source s to line l strictly between two seq + 1 marks
function store_between(s : source_t; l : line_t; after : count_t; before : count_t) : boolean;
begin
  return exists k : seq_t do
    k + 1 > after & k + 1 < before & ops[s][k].status != Absent
    & !ops[s][k].load & ops[s][k].line = l
  end;
end;

procedure check_read(c : cam_t);
var s : source_t; q : seq_t; l : line_t; t : tag_t;
begin
  s := cam[c].source;
  q := cam[c].seq;
  l := cam[c].line;
  for b : byte_t do
    t := memory[l][b];
    if t = 0 | (t - 1) / OPS = s then
      assert t = expected(s, q, l, b)
        "load does not see the latest earlier store of its source";
    end;
  end;
end;

-- ============================================================================
-- Egress side
-- ============================================================================
procedure leave(i : open_t);
begin
  assert egress_count < EGRESS_DEPTH "line leaves into a full egress queue";
  assert tracker_count < TRACKER_DEPTH "line leaves into a full tracker";
  egress[egress_count].line  := open[i].line;
  egress[egress_count].data  := open[i].data;
  egress[egress_count].mask  := open[i].mask;
  egress[egress_count].first := open[i].first;
  egress[egress_count].last  := open[i].last;
  egress_count := egress_count + 1;
  tracker[tracker_count].valid := true;
  tracker[tracker_count].line  := open[i].line;
  tracker[tracker_count].first := open[i].first;
  tracker[tracker_count].last  := open[i].last;
  for a : 0..AR_DEPTH-1 do
    tracker[tracker_count].older[a] := false;
  end;
  tracker_count := tracker_count + 1;

  for j : open_t do
    if open[j].valid & open[j].recent > open[i].recent then
      open[j].recent := open[j].recent - 1;
    end;
  end;
  undefine open[i];
  open[i].valid := false;
end;

procedure touch(i : open_t);
begin
  for j : open_t do
    if open[j].valid & j != i & open[j].recent < open[i].recent then
      open[j].recent := open[j].recent + 1;
    end;
  end;
  open[i].recent := 1;
  open[i].timed_out := false;
end;

procedure return_write_credit();
begin
  egress_credit := egress_credit + 1;
  tracker_credit := tracker_credit + 1;
end;

-- ============================================================================
-- Combiner
-- ============================================================================
procedure combine_store(s : source_t; q : seq_t);
var l : line_t; hit : boolean; slot : open_t; free : boolean; count : lru_t;
begin
  l := ops[s][q].line;
  hit := false;
  free := false;
  count := 0;
  for i : open_t do
    if open[i].valid then
      count := count + 1;
      if open[i].line = l then
        assert !hit "two open lines hold one address";
        hit := true;
        slot := i;
      end;
    end;
  end;
  ops[s][q].status := Merged;

  if hit then
    for b : byte_t do
      if ops[s][q].mask[b] then
        open[slot].data[b] := tag_of(s, q);
        open[slot].mask[b] := true;
      end;
    end;
    if open[slot].first[s] = 0 then
      open[slot].first[s] := q + 1;
    end;
    open[slot].last[s] := q + 1;
    touch(slot);
    if mask_full(open[slot].mask) then
      leave(slot);
    else
      return_write_credit();
    end;
    return;
  end;

  if mask_full(ops[s][q].mask) then
    assert egress_count < EGRESS_DEPTH "full store leaves into a full egress queue";
    assert tracker_count < TRACKER_DEPTH "full store leaves into a full tracker";
    egress[egress_count].line := l;
    for b : byte_t do
      egress[egress_count].data[b] := tag_of(s, q);
      egress[egress_count].mask[b] := true;
    end;
    for t : source_t do
      egress[egress_count].first[t] := 0;
      egress[egress_count].last[t] := 0;
    end;
    egress[egress_count].first[s] := q + 1;
    egress[egress_count].last[s] := q + 1;
    tracker[tracker_count].valid := true;
    tracker[tracker_count].line  := l;
    tracker[tracker_count].first := egress[egress_count].first;
    tracker[tracker_count].last  := egress[egress_count].last;
    for a : 0..AR_DEPTH-1 do
      tracker[tracker_count].older[a] := false;
    end;
    egress_count := egress_count + 1;
    tracker_count := tracker_count + 1;
    return;
  end;

  -- partial miss: a free line, else the least recently merged leaves
  if count = OPEN_LINES then
    for i : open_t do
      if open[i].recent = OPEN_LINES then
        slot := i;
      end;
    end;
    leave(slot);
  else
    return_write_credit();
    for i : open_t do
      if !open[i].valid then
        slot := i;
      end;
    end;
  end;
  for j : open_t do
    if open[j].valid then
      open[j].recent := open[j].recent + 1;
    end;
  end;
  open[slot].valid := true;
  open[slot].line := l;
  open[slot].recent := 1;
  open[slot].timed_out := false;
  for b : byte_t do
    open[slot].mask[b] := ops[s][q].mask[b];
    if ops[s][q].mask[b] then
      open[slot].data[b] := tag_of(s, q);
    else
      open[slot].data[b] := 0;
    end;
  end;
  for t : source_t do
    open[slot].first[t] := 0;
    open[slot].last[t] := 0;
  end;
  open[slot].first[s] := q + 1;
  open[slot].last[s] := q + 1;
end;

procedure combine_load(s : source_t; q : seq_t);
var l : line_t; c : cam_t; forced : boolean;
begin
  l := ops[s][q].line;
  c := ops[s][q].cam;
  forced := false;
  for i : open_t do
    if open[i].valid & open[i].line = l then
      leave(i);
      forced := true;
    end;
  end;
  if !forced then
    return_write_credit();
  end;

  assert arq_count < AR_DEPTH "load enters a full AR queue";
  arq[arq_count].line := l;
  arq[arq_count].cam := c;
  arq[arq_count].ahead := tracker_count;
  for t : 0..TRACKER_DEPTH-1 do
    if t < tracker_count then
      tracker[t].older[arq_count] := true;
    end;
  end;
  arq_count := arq_count + 1;
  ops[s][q].status := Queued;
end;

-- ============================================================================
-- Start
-- ============================================================================
startstate "reset"
begin
  undefine ops;
  for s : source_t do
    for q : seq_t do
      ops[s][q].status := Absent;
    end;
    base[s] := 0;
    pick[s] := 0;
    blocked[s] := false;
  end;
  undefine unpack;
  unpack.valid := false;
  undefine pipe;
  for p : 0..PIPE_DEPTH-1 do
    pipe[p].valid := false;
  end;
  pipe_count := 0;
  undefine cam;
  for c : cam_t do
    cam[c].state := Free;
  end;
  undefine hold;
  for h : hold_t do
    hold[h].valid := false;
  end;
  undefine open;
  for i : open_t do
    open[i].valid := false;
  end;
  undefine egress;
  egress_count := 0;
  undefine tracker;
  for t : 0..TRACKER_DEPTH-1 do
    tracker[t].valid := false;
  end;
  tracker_count := 0;
  undefine arq;
  arq_count := 0;
  ready_flag := false;
  hold_credit := HOLD_DEPTH;
  ar_credit := AR_DEPTH;
  egress_credit := EGRESS_DEPTH;
  tracker_credit := TRACKER_DEPTH;
  undefine fabric;
  fabric_count := 0;
  for l : line_t do
    for b : byte_t do
      memory[l][b] := 0;
    end;
    for s : source_t do
      applied[l][s] := 0;
    end;
  end;
end;

-- ============================================================================
-- Link
-- ============================================================================
-- An operation is chosen as it arrives.  The planes reorder a source's
-- operations by less than SLOTS, so every one SLOTS or more older has arrived.
function may_arrive(s : source_t; q : seq_t) : boolean;
begin
  return !unpack.valid & q < budget(s) & ops[s][q].status = Absent
       & forall k : seq_t do k + SLOTS > q | ops[s][k].status != Absent end;
end;

procedure arrive(s : source_t; q : seq_t; load : boolean; l : line_t; full : boolean);
begin
  ops[s][q].status := Unpacked;
  ops[s][q].load := load;
  ops[s][q].line := l;
  if !load then
    ops[s][q].mask[0] := true;
    ops[s][q].mask[1] := full;
  end;
  unpack.valid := true;
  unpack.source := s;
  unpack.seq := q;
end;

ruleset s : source_t; q : seq_t; l : line_t do
  rule "load arrives"
    may_arrive(s, q)
  ==>
  begin
    arrive(s, q, true, l, false);
  end;

  rule "partial store arrives"
    may_arrive(s, q)
  ==>
  begin
    arrive(s, q, false, l, false);
  end;

  rule "full store arrives"
    may_arrive(s, q)
  ==>
  begin
    arrive(s, q, false, l, true);
  end;
end;

-- ============================================================================
-- Window
-- ============================================================================
rule "window accept"
  unpack.valid
  & (unpack.seq < base[unpack.source] + SLOTS
     | ops[unpack.source][base[unpack.source]].status != Present
       & ops[unpack.source][base[unpack.source]].status != Picked)
==>
var s : source_t; q : seq_t;
begin
  s := unpack.source;
  q := unpack.seq;
  assert q >= base[s] "arrival behind the window base";
  assert q < base[s] + SLOTS "arrival dropped beyond the window";
  assert !exists k : seq_t do
    k != q & k % SLOTS = q % SLOTS & (ops[s][k].status = Present | ops[s][k].status = Picked)
  end "arrival on an occupied slot";
  ops[s][q].status := Present;
  undefine unpack;
  unpack.valid := false;
end;

ruleset s : source_t do
  rule "pick"
    !blocked[s] & pick[s] < budget(s) & pipe_count < PIPE_DEPTH
    & ops[s][pick[s]].status = Present
    & write_credit_free()
    & !(exists h : hold_t do releasable(h) end)
    & (ops[s][pick[s]].load
       -> ar_credit > 0 & exists c : cam_t do cam[c].state = Free end)
    & (!ops[s][pick[s]].load -> hold_credit > 0)
  ==>
  var q : seq_t; c : cam_t;
  begin
    q := pick[s];
    assert q < base[s] + SLOTS "pick beyond the window";
    cover "a source picked with every write credit free while a store is held"
      egress_credit = EGRESS_DEPTH & tracker_credit = TRACKER_DEPTH
      & exists h : hold_t do hold[h].valid end;
    egress_credit := egress_credit - 1;
    tracker_credit := tracker_credit - 1;
    if ops[s][q].load then
      for k : cam_t do
        if cam[k].state = Free then
          c := k;
        end;
      end;
      cam[c].state := Reserved;
      cam[c].source := s;
      cam[c].seq := q;
      ops[s][q].cam := c;
      ar_credit := ar_credit - 1;
    else
      hold_credit := hold_credit - 1;
    end;
    ops[s][q].status := Picked;
    pipe[pipe_count].valid := true;
    pipe[pipe_count].source := s;
    pipe[pipe_count].seq := q;
    pipe_count := pipe_count + 1;
    pick[s] := q + 1;
  end;
end;

-- ============================================================================
-- Commit: hold or go on, cancel on hold
-- ============================================================================
rule "commit"
  pipe_count > 0
==>
var s : source_t; q : seq_t; l : line_t; hit : boolean; h : hold_t; n : 0..PIPE_DEPTH;
begin
  s := pipe[0].source;
  q := pipe[0].seq;
  assert ops[s][q].status = Picked "commit of an operation not picked";
  assert q = base[s] "commit out of program order";
  for p : 0..PIPE_DEPTH-1 do
    if p + 1 < PIPE_DEPTH then
      pipe[p] := pipe[p+1];
    end;
  end;
  undefine pipe[PIPE_DEPTH-1];
  pipe[PIPE_DEPTH-1].valid := false;
  pipe_count := pipe_count - 1;
  base[s] := base[s] + 1;
  l := ops[s][q].line;

  if ops[s][q].load then
    assert cam[ops[s][q].cam].state = Reserved & cam[ops[s][q].cam].source = s
         & cam[ops[s][q].cam].seq = q "CAM entry owned by another load";
    cam[ops[s][q].cam].state := Committed;
    cam[ops[s][q].cam].line := l;
    combine_load(s, q);
    return;
  end;

  hit := exists c : cam_t do pending(c) & cam[c].line = l end;
  if !hit then
    hold_credit := hold_credit + 1;
    combine_store(s, q);
    return;
  end;

  -- held: the source's younger picked operations are cancelled
  assert exists k : hold_t do !hold[k].valid end "store held into a full hold queue";
  for k : hold_t do
    if !hold[k].valid then
      h := k;
    end;
  end;
  hold[h].valid := true;
  hold[h].source := s;
  hold[h].seq := q;
  for c : cam_t do
    hold[h].match[c] := pending(c) & cam[c].line = l;
  end;
  ops[s][q].status := Held;
  blocked[s] := true;

  -- the held store keeps only its hold-queue entry
  return_write_credit();

  n := 0;
  for p : 0..PIPE_DEPTH-1 do
    if pipe[p].valid then
      if pipe[p].source = s then
        ops[s][pipe[p].seq].status := Present;
        return_write_credit();
        if ops[s][pipe[p].seq].load then
          undefine cam[ops[s][pipe[p].seq].cam];
          cam[ops[s][pipe[p].seq].cam].state := Free;
          undefine ops[s][pipe[p].seq].cam;
          ar_credit := ar_credit + 1;
        else
          hold_credit := hold_credit + 1;
        end;
      else
        pipe[n] := pipe[p];
        n := n + 1;
      end;
    end;
  end;
  for p : 0..PIPE_DEPTH-1 do
    if p >= n then
      undefine pipe[p];
      pipe[p].valid := false;
    end;
  end;
  pipe_count := n;
  pick[s] := base[s];
end;

-- ============================================================================
-- Hold queue release
-- ============================================================================
-- A release takes a write credit again, after any timed-out line.
ruleset h : hold_t do
  rule "release"
    releasable(h) & write_credit_free()
  ==>
  var s : source_t;
  begin
    s := hold[h].source;
    assert blocked[s] "released store of a source not blocked";
    egress_credit := egress_credit - 1;
    tracker_credit := tracker_credit - 1;
    combine_store(s, hold[h].seq);
    undefine hold[h];
    hold[h].valid := false;
    hold_credit := hold_credit + 1;
    blocked[s] := false;
  end;
end;

-- ============================================================================
-- Open line timeout
-- ============================================================================
ruleset i : open_t do
  rule "idle timeout"
    open[i].valid & !open[i].timed_out
  ==>
  begin
    open[i].timed_out := true;
  end;

  -- a timed-out line takes the next write credit ahead of the scheduler and
  -- the hold queue
  rule "timeout flush"
    open[i].valid & open[i].timed_out & egress_credit > 0 & tracker_credit > 0
  ==>
  begin
    egress_credit := egress_credit - 1;
    tracker_credit := tracker_credit - 1;
    leave(i);
  end;
end;

-- ============================================================================
-- AXI write: AW and W, memory, B
-- ============================================================================
rule "aw and w handshake"
  egress_count > 0
==>
begin
  assert fabric_count < TRACKER_DEPTH "AW with the tracker full";
  fabric[fabric_count] := egress[0];
  fabric_count := fabric_count + 1;
  for e : 0..EGRESS_DEPTH-1 do
    if e + 1 < EGRESS_DEPTH then
      egress[e] := egress[e+1];
    end;
  end;
  undefine egress[EGRESS_DEPTH-1];
  egress_count := egress_count - 1;
  egress_credit := egress_credit + 1;
end;

-- The slave applies a write as late as it may, at its B, and serves a read
-- both at its AR and at its retire, so that every order it may choose is seen.
rule "b response"
  fabric_count > 0
==>
var l : line_t;
begin
  assert tracker_count > 0 "B with no write outstanding";
  l := fabric[0].line;
  for s : source_t do
    if fabric[0].first[s] != 0 then
      assert fabric[0].first[s] > applied[l][s]
        "stores of one source to one line reach memory out of order";
      assert !store_between(s, l, applied[l][s], fabric[0].first[s])
        "a store of one source to one line skipped";
      applied[l][s] := fabric[0].last[s];
    end;
  end;
  for b : byte_t do
    if fabric[0].mask[b] then
      memory[l][b] := fabric[0].data[b];
    end;
  end;
  for f : 0..TRACKER_DEPTH-1 do
    if f + 1 < TRACKER_DEPTH then
      fabric[f] := fabric[f+1];
    end;
  end;
  undefine fabric[TRACKER_DEPTH-1];
  fabric_count := fabric_count - 1;
  for s : source_t do
    for q : seq_t do
      if tracker[0].first[s] != 0 & q + 1 >= tracker[0].first[s] & q + 1 <= tracker[0].last[s]
         & ops[s][q].status = Merged & !ops[s][q].load & ops[s][q].line = tracker[0].line then
        ops[s][q].status := Complete;
      end;
    end;
  end;
  for t : 0..TRACKER_DEPTH-1 do
    if t + 1 < TRACKER_DEPTH then
      tracker[t] := tracker[t+1];
    end;
  end;
  undefine tracker[TRACKER_DEPTH-1];
  tracker[TRACKER_DEPTH-1].valid := false;
  tracker_count := tracker_count - 1;
  for a : 0..AR_DEPTH-1 do
    if a < arq_count then
      if arq[a].ahead > 0 then
        arq[a].ahead := arq[a].ahead - 1;
      end;
    end;
  end;
  tracker_credit := tracker_credit + 1;
end;

-- ============================================================================
-- AXI read: AR, data, retire
-- ============================================================================
function line_busy(l : line_t) : boolean;
var busy : boolean;
begin
  busy := false;
  for t : 0..TRACKER_DEPTH-1 do
    if tracker[t].valid then
      if tracker[t].line = l then
        busy := true;
      end;
    end;
  end;
  return busy;
end;

-- an older write of another line still waits for its B
function passes_other_line(l : line_t) : boolean;
var passes : boolean;
begin
  passes := false;
  for t : 0..TRACKER_DEPTH-1 do
    if tracker[t].valid then
      if tracker[t].older[0] & tracker[t].line != l then
        passes := true;
      end;
    end;
  end;
  return passes;
end;

function head_ready() : boolean;
begin
  return arq_count > 0 & (!line_busy(arq[0].line) | arq[0].ahead = 0);
end;

-- The test is registered and holds until the issue, so a write of the
-- head's line that enters after it does not delay the read.
rule "ar head test"
  !ready_flag & head_ready()
==>
begin
  ready_flag := true;
end;

rule "ar handshake"
  arq_count > 0 & ready_flag
==>
var c : cam_t; s : source_t; q : seq_t; l : line_t;
begin
  c := arq[0].cam;
  s := cam[c].source;
  q := cam[c].seq;
  l := cam[c].line;
  assert cam[c].state = Committed "AR for a CAM entry not committed";
  assert forall k : seq_t do
    k >= q | ops[s][k].load | ops[s][k].line != l | ops[s][k].status = Complete
  end "read issued before an earlier write of its source has its B";
  check_read(c);
  cover "a read issues while an older write of the other line waits for its B"
    passes_other_line(l);
  cam[c].state := Read;
  ops[s][q].status := Served;
  for a : 0..AR_DEPTH-1 do
    if a + 1 < AR_DEPTH then
      arq[a] := arq[a+1];
    end;
  end;
  undefine arq[AR_DEPTH-1];
  arq_count := arq_count - 1;
  ready_flag := false;
  for t : 0..TRACKER_DEPTH-1 do
    if t < tracker_count then
      for a : 0..AR_DEPTH-1 do
        if a + 1 < AR_DEPTH then
          tracker[t].older[a] := tracker[t].older[a+1];
        end;
      end;
      tracker[t].older[AR_DEPTH-1] := false;
    end;
  end;
  ar_credit := ar_credit + 1;
end;

ruleset c : cam_t do
  rule "read retire"
    cam[c].state = Read
  ==>
  begin
    check_read(c);
    ops[cam[c].source][cam[c].seq].status := Retired;
    undefine cam[c];
    cam[c].state := Free;
    for h : hold_t do
      if hold[h].valid then
        hold[h].match[c] := false;
      end;
    end;
  end;
end;

-- ============================================================================
-- End of traffic
-- ============================================================================
function drained() : boolean;
begin
  return forall s : source_t do
           forall q : seq_t do
             q >= budget(s) | ops[s][q].status = Complete | ops[s][q].status = Retired
           end
         end
       & !exists i : open_t do open[i].valid end
       & egress_count = 0 & tracker_count = 0 & arq_count = 0;
end;

-- Every rule but this one advances a commit, a credit or a queue, so the
-- graph has no cycle and a state without an enabled rule is a deadlock.
rule "drained"
  drained()
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================
function held_count() : 0..HOLD_DEPTH;
var n : 0..HOLD_DEPTH;
begin
  n := 0;
  for h : hold_t do
    if hold[h].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function picked_loads() : 0..PIPE_DEPTH;
var n : 0..PIPE_DEPTH;
begin
  n := 0;
  for p : 0..PIPE_DEPTH-1 do
    if pipe[p].valid then
      if ops[pipe[p].source][pipe[p].seq].load then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "write credits account for every holder"
  egress_credit + pipe_count + egress_count = EGRESS_DEPTH
  & tracker_credit + pipe_count + tracker_count = TRACKER_DEPTH;

invariant "a held store holds no write credit"
  pipe_count = 0 & egress_count = 0 & tracker_count = 0
  -> egress_credit = EGRESS_DEPTH & tracker_credit = TRACKER_DEPTH;

invariant "hold and AR credits account for every holder"
  hold_credit + held_count() + (pipe_count - picked_loads()) = HOLD_DEPTH
  & ar_credit + picked_loads() + arq_count = AR_DEPTH;

invariant "each CAM entry has one owner"
  forall c : cam_t do
    cam[c].state != Free ->
      (ops[cam[c].source][cam[c].seq].load
       & ops[cam[c].source][cam[c].seq].cam = c)
  end;

invariant "each load holds its own CAM entry"
  forall s : source_t do forall q : seq_t do
    (ops[s][q].status = Picked | ops[s][q].status = Queued
     | ops[s][q].status = Served) & ops[s][q].load
    -> cam[ops[s][q].cam].state != Free & cam[ops[s][q].cam].source = s
       & cam[ops[s][q].cam].seq = q
  end end;

invariant "each hold entry has one store"
  forall h : hold_t do
    hold[h].valid -> ops[hold[h].source][hold[h].seq].status = Held
      & !exists k : hold_t do k != h & hold[k].valid & hold[k].source = hold[h].source end
  end;

invariant "each address in at most one open line"
  forall i : open_t do forall j : open_t do
    i != j & open[i].valid & open[j].valid -> open[i].line != open[j].line
  end end;

invariant "tracker valid bits match the count"
  forall t : 0..TRACKER_DEPTH-1 do tracker[t].valid = (t < tracker_count) end;

function older_writes(a : 0..AR_DEPTH-1) : 0..TRACKER_DEPTH;
var n : 0..TRACKER_DEPTH;
begin
  n := 0;
  for t : 0..TRACKER_DEPTH-1 do
    if t < tracker_count then
      if tracker[t].older[a] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "the AR head waits for exactly the writes older than it"
  forall a : 0..AR_DEPTH-1 do a < arq_count -> arq[a].ahead = older_writes(a) end;

invariant "the AR head may issue once every older write has its B"
  arq_count > 0 & older_writes(0) = 0 -> head_ready();

invariant "no AR ready flag on an empty queue"
  arq_count = 0 -> !ready_flag;

invariant "memory at the end holds the last store of a source"
  drained() ->
    forall l : line_t do forall b : byte_t do
      memory[l][b] = 0
        ? !exists s : source_t do expected(s, OPS, l, b) != 0 end
        : memory[l][b] = expected((memory[l][b] - 1) / OPS, OPS, l, b)
    end end;
