-- ============================================================================
-- rrwc_pipeline.m    Cycle model of the window, commit and combiner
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
  OPEN_LINES    : 2;
  CAM_DEPTH     : 2;
  HOLD_DEPTH    : 2;
  AR_DEPTH      : 1;
  EGRESS_DEPTH  : 2;
  TRACKER_DEPTH : 2;
  FLUSH_TIMEOUT : 2;
  KINDS         : 3;   -- load, partial store, full store

  -- Picks and releases stop while a line waits, so only the four operations
  -- already picked can make another line leave ahead of it.
  WAIT_BOUND    : 5;

-- ============================================================================
-- Not modelled
-- ============================================================================
-- Left out: more than two sources, lines and bytes, a store mask of byte 1
-- alone, eviction (two lines fit the two open lines), sequence wrap,
-- duplicate and stray arrivals, stray B responses and retires, resets, the
-- WINDOW register, the counters, and awready apart from wready.  The SRAM is
-- seen only as the bank a pick may not read.  arready is held high.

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
  retire_t  : 0..CAM_DEPTH;                 -- CAM_DEPTH is no retire
  mask_t    : array[byte_t] of boolean;
  data_t    : array[byte_t] of tag_t;
  span_t    : array[source_t] of count_t;   -- seq + 1 of a store, 0 for none

  op_status_t : enum { Absent, Incoming, Present, Picked, Held,
                       Merged, Complete, Queued, Served, Retired };

  op_t : record
    status    : op_status_t;
    load      : boolean;
    line      : line_t;
    mask      : mask_t;
    cam       : cam_t;
    committed : boolean;
  end;

  ref_t : record
    valid  : boolean;
    source : source_t;
    seq    : seq_t;
  end;

  combine_t : record
    valid  : boolean;
    source : source_t;
    seq    : seq_t;
    hit    : boolean;
    slot   : open_t;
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
    valid  : boolean;
    line   : line_t;
    data   : data_t;
    mask   : mask_t;
    first  : span_t;
    last   : span_t;
    recent : lru_t;                  -- 1 is the most recently merged
    idle   : 0..FLUSH_TIMEOUT;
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
  ops            : array[source_t] of array[seq_t] of op_t;
  base           : array[source_t] of count_t;
  pick           : array[source_t] of count_t;
  blocked        : array[source_t] of boolean;
  last_pick      : source_t;
  incoming       : ref_t;

  read_stage     : ref_t;            -- SRAM read
  mux_stage      : ref_t;            -- bank mux into the read register
  commit_stage   : ref_t;
  combine_stage  : combine_t;

  cam            : array[cam_t] of cam_entry_t;
  hold           : array[hold_t] of hold_entry_t;
  open           : array[open_t] of open_line_t;

  egress         : array[0..EGRESS_DEPTH-1] of write_t;
  egress_count   : 0..EGRESS_DEPTH;
  tracker        : array[0..TRACKER_DEPTH-1] of tracked_t;
  tracker_count  : 0..TRACKER_DEPTH;
  arq            : array[0..AR_DEPTH-1] of read_t;
  arq_count      : 0..AR_DEPTH;

  hold_credit    : 0..HOLD_DEPTH;
  ar_credit      : 0..AR_DEPTH;
  egress_credit  : 0..EGRESS_DEPTH;
  tracker_credit : 0..TRACKER_DEPTH;

  fabric         : array[0..TRACKER_DEPTH-1] of write_t;   -- AW taken, B not yet
  fabric_count   : 0..TRACKER_DEPTH;
  memory         : array[line_t] of data_t;
  applied        : array[line_t] of span_t;

  waited         : 0..WAIT_BOUND;    -- cycles a timed-out line had room and stayed
  leaving        : boolean;          -- a line left in this cycle, false between cycles
  parked         : boolean;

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

function timed_out(i : open_t) : boolean;
begin
  return open[i].valid & open[i].idle = FLUSH_TIMEOUT;
end;

function any_timed_out() : boolean;
begin
  return exists i : open_t do timed_out(i) end;
end;

function releasable(h : hold_t) : boolean;
begin
  return hold[h].valid & forall c : cam_t do !hold[h].match[c] end;
end;

function any_releasable() : boolean;
begin
  return exists h : hold_t do releasable(h) end;
end;

function present(s : source_t; q : count_t) : boolean;
begin
  return q < budget(s) & (ops[s][q].status = Present | ops[s][q].status = Picked);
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
-- Window check of the operation register
-- ============================================================================
function accepted() : boolean;
var s : source_t; q : seq_t;
begin
  if !incoming.valid then
    return false;
  end;
  s := incoming.source;
  q := incoming.seq;
  return q < base[s] + SLOTS | !present(s, base[s]);
end;

-- ============================================================================
-- Scheduler
-- ============================================================================
function eligible(s : source_t) : boolean;
var q : count_t;
begin
  q := pick[s];
  if blocked[s] | !present(s, q) | q >= base[s] + SLOTS then
    return false;
  end;
  if ops[s][q].status != Present then
    return false;
  end;

  -- the bank written in the read cycle is busy
  if accepted() then
    if incoming.seq % 2 = q % 2 then
      return false;
    end;
  end;

  if egress_credit = 0 | tracker_credit = 0 | any_timed_out() | any_releasable() then
    return false;
  end;
  if ops[s][q].load then
    return ar_credit > 0 & exists c : cam_t do cam[c].state = Free end;
  else
    return hold_credit > 0;
  end;
end;

-- ============================================================================
-- Egress side
-- ============================================================================
procedure push_write(w : write_t);
begin
  assert !leaving "two lines leave the combiner in one cycle";
  leaving := true;
  assert egress_count < EGRESS_DEPTH "line leaves into a full egress queue";
  assert tracker_count < TRACKER_DEPTH "line leaves into a full tracker";
  egress[egress_count] := w;
  egress_count := egress_count + 1;
  tracker[tracker_count].valid := true;
  tracker[tracker_count].line := w.line;
  tracker[tracker_count].first := w.first;
  tracker[tracker_count].last := w.last;
  for a : 0..AR_DEPTH-1 do
    tracker[tracker_count].older[a] := false;
  end;
  tracker_count := tracker_count + 1;
end;

procedure leave(i : open_t);
var w : write_t;
begin
  w.line := open[i].line;
  w.data := open[i].data;
  w.mask := open[i].mask;
  w.first := open[i].first;
  w.last := open[i].last;
  push_write(w);
  for j : open_t do
    if open[j].valid & open[j].recent > open[i].recent then
      open[j].recent := open[j].recent - 1;
    end;
  end;
  undefine open[i];
  open[i].valid := false;
end;

procedure return_write_credit();
begin
  egress_credit := egress_credit + 1;
  tracker_credit := tracker_credit + 1;
end;

-- ============================================================================
-- Combiner
-- ============================================================================
procedure combine_store(s : source_t; q : seq_t; hit : boolean; slot : open_t;
                        var left : boolean; var merged : open_t; var touched : boolean);
var l : line_t; count : lru_t; target : open_t; w : write_t;
begin
  l := ops[s][q].line;
  ops[s][q].status := Merged;

  if hit then
    assert open[slot].valid & open[slot].line = l "merge into a line of another address";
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
    for j : open_t do
      if open[j].valid & j != slot & open[j].recent < open[slot].recent then
        open[j].recent := open[j].recent + 1;
      end;
    end;
    open[slot].recent := 1;
    open[slot].idle := 0;
    merged := slot;
    touched := true;
    if mask_full(open[slot].mask) then
      leave(slot);
      left := true;
    else
      return_write_credit();
    end;
    return;
  end;

  assert !exists i : open_t do open[i].valid & open[i].line = l end
    "store misses an open line of its address";

  if mask_full(ops[s][q].mask) then
    w.line := l;
    for b : byte_t do
      w.data[b] := tag_of(s, q);
      w.mask[b] := true;
    end;
    for t : source_t do
      w.first[t] := 0;
      w.last[t] := 0;
    end;
    w.first[s] := q + 1;
    w.last[s] := q + 1;
    push_write(w);
    left := true;
    return;
  end;

  -- partial miss: a free line, else the least recently merged leaves
  count := 0;
  for i : open_t do
    if open[i].valid then
      count := count + 1;
    end;
  end;
  if count = OPEN_LINES then
    for i : open_t do
      if open[i].recent = OPEN_LINES then
        target := i;
      end;
    end;
    leave(target);
    left := true;
  else
    return_write_credit();
    for i : open_t do
      if !open[i].valid then
        target := i;
      end;
    end;
  end;
  for j : open_t do
    if open[j].valid then
      open[j].recent := open[j].recent + 1;
    end;
  end;
  open[target].valid := true;
  open[target].line := l;
  open[target].recent := 1;
  open[target].idle := 0;
  for b : byte_t do
    open[target].mask[b] := ops[s][q].mask[b];
    if ops[s][q].mask[b] then
      open[target].data[b] := tag_of(s, q);
    else
      open[target].data[b] := 0;
    end;
  end;
  for t : source_t do
    open[target].first[t] := 0;
    open[target].last[t] := 0;
  end;
  open[target].first[s] := q + 1;
  open[target].last[s] := q + 1;
  merged := target;
  touched := true;
end;

procedure enqueue_read(s : source_t; q : seq_t);
begin
  assert arq_count < AR_DEPTH "load enters a full AR queue";
  arq[arq_count].line := ops[s][q].line;
  arq[arq_count].cam := ops[s][q].cam;
  arq[arq_count].ahead := tracker_count;
  for t : 0..TRACKER_DEPTH-1 do
    if t < tracker_count then
      tracker[t].older[arq_count] := true;
    end;
  end;
  arq_count := arq_count + 1;
  ops[s][q].status := Queued;
end;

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

-- The tracker compare reads the entries at the start of the cycle.
function head_ready() : boolean;
begin
  return arq_count > 0 & (!line_busy(arq[0].line) | arq[0].ahead = 0);
end;

-- ============================================================================
-- One core clock cycle
-- ============================================================================
procedure cycle(aw_ready : boolean; b_valid : boolean; ar_ready : boolean;
                retire : retire_t);
var
  accept        : boolean;
  picking       : boolean;
  picked        : source_t;
  picked_seq    : seq_t;
  room          : boolean;
  every_credit  : boolean;
  holding       : boolean;
  waiting       : boolean;
  release       : boolean;
  released      : hold_t;
  left          : boolean;
  flushed       : boolean;
  touched       : boolean;
  merged        : open_t;
  load_done     : boolean;
  load_source   : source_t;
  load_seq      : seq_t;
  new_hold      : boolean;
  new_entry     : hold_t;
  s             : source_t;
  q             : seq_t;
  l             : line_t;
  c             : cam_t;
  hit           : boolean;
  slot          : open_t;
begin
  -- decisions on registered state
  accept := accepted();
  picking := false;
  for k : source_t do
    s := (last_pick + 1 + k) % SOURCES;
    if !picking & eligible(s) then
      picking := true;
      picked := s;
    end;
  end;
  room := egress_credit > 0 & tracker_credit > 0;
  every_credit := egress_credit = EGRESS_DEPTH & tracker_credit = TRACKER_DEPTH;
  holding := exists k : hold_t do hold[k].valid end;
  waiting := any_timed_out();
  release := false;
  if !combine_stage.valid & room & !waiting then
    for k : hold_t do
      if !release & releasable(k) then
        release := true;
        released := k;
      end;
    end;
  end;
  left := false;
  touched := false;
  load_done := false;
  new_hold := false;

  -- AR issue
  if ar_ready then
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

  -- B response: the slave applies the write as late as it may
  if b_valid then
    assert tracker_count > 0 "B with no write outstanding";
    l := fabric[0].line;
    for t : source_t do
      if fabric[0].first[t] != 0 then
        assert fabric[0].first[t] > applied[l][t]
          "stores of one source to one line reach memory out of order";
        assert !store_between(t, l, applied[l][t], fabric[0].first[t])
          "a store of one source to one line skipped";
        applied[l][t] := fabric[0].last[t];
      end;
    end;
    for b : byte_t do
      if fabric[0].mask[b] then
        memory[l][b] := fabric[0].data[b];
      end;
    end;
    for t : source_t do
      for k : seq_t do
        if tracker[0].first[t] != 0 & k + 1 >= tracker[0].first[t]
           & k + 1 <= tracker[0].last[t] & ops[t][k].status = Merged
           & !ops[t][k].load & ops[t][k].line = tracker[0].line then
          ops[t][k].status := Complete;
        end;
      end;
    end;
    for f : 0..TRACKER_DEPTH-1 do
      if f + 1 < TRACKER_DEPTH then
        fabric[f] := fabric[f+1];
      end;
    end;
    undefine fabric[TRACKER_DEPTH-1];
    fabric_count := fabric_count - 1;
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

  -- AW and W handshake
  if aw_ready then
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

  -- combine stage
  if combine_stage.valid then
    s := combine_stage.source;
    q := combine_stage.seq;
    if ops[s][q].load then
      if combine_stage.hit then
        assert open[combine_stage.slot].valid & open[combine_stage.slot].line = ops[s][q].line
          "forced flush of a line of another address";
        leave(combine_stage.slot);
        left := true;
      else
        assert !exists i : open_t do open[i].valid & open[i].line = ops[s][q].line end
          "load misses an open line of its address";
        return_write_credit();
      end;
      load_done := true;
      load_source := s;
      load_seq := q;
    else
      combine_store(s, q, combine_stage.hit, combine_stage.slot, left, merged, touched);
    end;
  elsif release then
    s := hold[released].source;
    q := hold[released].seq;
    assert blocked[s] "released store of a source not blocked";
    egress_credit := egress_credit - 1;
    tracker_credit := tracker_credit - 1;
    hit := false;
    for i : open_t do
      if open[i].valid & open[i].line = ops[s][q].line then
        hit := true;
        slot := i;
      end;
    end;
    combine_store(s, q, hit, slot, left, merged, touched);
    undefine hold[released];
    hold[released].valid := false;
    hold_credit := hold_credit + 1;
    blocked[s] := false;
  end;
  undefine combine_stage;
  combine_stage.valid := false;

  -- a timed-out line leaves in a cycle with room in which no other line leaves
  flushed := false;
  if waiting & room & !left then
    for i : open_t do
      if !flushed & timed_out(i) & !(touched & merged = i) then
        egress_credit := egress_credit - 1;
        tracker_credit := tracker_credit - 1;
        leave(i);
        flushed := true;
      end;
    end;
  end;
  if flushed | !any_timed_out() then
    waited := 0;
  elsif waiting & room then
    waited := waited + 1;
  end;

  -- the load enters the AR queue after its forced flush
  if load_done then
    enqueue_read(load_source, load_seq);
  end;

  -- idle counters
  for i : open_t do
    if open[i].valid & !(touched & merged = i) & open[i].idle < FLUSH_TIMEOUT then
      open[i].idle := open[i].idle + 1;
    end;
  end;

  -- pick: credits are taken now
  if picking then
    q := pick[picked];
    ops[picked][q].status := Picked;
    pick[picked] := q + 1;
    last_pick := picked;
    picked_seq := q;
    egress_credit := egress_credit - 1;
    tracker_credit := tracker_credit - 1;
    if ops[picked][q].load then
      for k : cam_t do
        if cam[k].state = Free then
          c := k;
        end;
      end;
      cam[c].state := Reserved;
      cam[c].source := picked;
      cam[c].seq := q;
      ops[picked][q].cam := c;
      ar_credit := ar_credit - 1;
    else
      hold_credit := hold_credit - 1;
    end;
  end;

  -- commit: CAM compare on registered entries, open-line compare after the
  -- combine stage of this cycle
  if commit_stage.valid then
    s := commit_stage.source;
    q := commit_stage.seq;
    l := ops[s][q].line;
    assert ops[s][q].status = Picked "commit of an operation not picked";
    assert !ops[s][q].committed "operation committed twice";
    assert q = base[s] "commit out of program order";
    ops[s][q].committed := true;
    base[s] := base[s] + 1;

    hit := false;
    for i : open_t do
      if open[i].valid & open[i].line = l then
        hit := true;
        slot := i;
      end;
    end;

    if ops[s][q].load then
      c := ops[s][q].cam;
      assert cam[c].state = Reserved & cam[c].source = s & cam[c].seq = q
        "CAM entry owned by another load";
      cam[c].state := Committed;
      cam[c].line := l;
      combine_stage.valid := true;
    elsif !exists k : cam_t do pending(k) & cam[k].line = l end then
      hold_credit := hold_credit + 1;
      combine_stage.valid := true;
    else
      -- held: the source's younger picks in stages 3 to 5 are cancelled
      assert exists k : hold_t do !hold[k].valid end "store held into a full hold queue";
      for k : hold_t do
        if !hold[k].valid then
          new_entry := k;
        end;
      end;
      new_hold := true;
      hold[new_entry].valid := true;
      hold[new_entry].source := s;
      hold[new_entry].seq := q;
      for k : cam_t do
        hold[new_entry].match[k] := pending(k) & cam[k].line = l;
      end;
      ops[s][q].status := Held;
      blocked[s] := true;
      pick[s] := base[s];

      -- the held store keeps only its hold-queue entry
      return_write_credit();

      if picking & picked = s then
        picking := false;
        ops[s][picked_seq].status := Present;
        return_write_credit();
        if ops[s][picked_seq].load then
          undefine cam[ops[s][picked_seq].cam];
          cam[ops[s][picked_seq].cam].state := Free;
          undefine ops[s][picked_seq].cam;
          ar_credit := ar_credit + 1;
        else
          hold_credit := hold_credit + 1;
        end;
      end;
      if read_stage.valid & read_stage.source = s then
        ops[s][read_stage.seq].status := Present;
        return_write_credit();
        if ops[s][read_stage.seq].load then
          undefine cam[ops[s][read_stage.seq].cam];
          cam[ops[s][read_stage.seq].cam].state := Free;
          undefine ops[s][read_stage.seq].cam;
          ar_credit := ar_credit + 1;
        else
          hold_credit := hold_credit + 1;
        end;
        undefine read_stage;
        read_stage.valid := false;
      end;
      if mux_stage.valid & mux_stage.source = s then
        ops[s][mux_stage.seq].status := Present;
        return_write_credit();
        if ops[s][mux_stage.seq].load then
          undefine cam[ops[s][mux_stage.seq].cam];
          cam[ops[s][mux_stage.seq].cam].state := Free;
          undefine ops[s][mux_stage.seq].cam;
          ar_credit := ar_credit + 1;
        else
          hold_credit := hold_credit + 1;
        end;
        undefine mux_stage;
        mux_stage.valid := false;
      end;
    end;

    if combine_stage.valid then
      combine_stage.source := s;
      combine_stage.seq := q;
      combine_stage.hit := hit;
      if hit then
        combine_stage.slot := slot;
      end;
    end;
  end;

  -- A retire clears its bit also in the entry that commit writes in the same
  -- cycle, since the compare above saw the entry still valid.
  if retire != CAM_DEPTH then
    c := retire;
    assert cam[c].state = Read "retire of a read not issued";
    check_read(c);
    ops[cam[c].source][cam[c].seq].status := Retired;
    undefine cam[c];
    cam[c].state := Free;
    for k : hold_t do
      if hold[k].valid then
        hold[k].match[c] := false;
      end;
    end;
  end;

  -- pipeline advance
  commit_stage := mux_stage;
  mux_stage := read_stage;
  undefine read_stage;
  read_stage.valid := false;
  if picking then
    cover "a source picked with every write credit free while a store is held"
      every_credit & holding;
    read_stage.valid := true;
    read_stage.source := picked;
    read_stage.seq := picked_seq;
  end;

  -- window write of the operation register
  if accept then
    s := incoming.source;
    q := incoming.seq;
    assert q >= base[s] "arrival behind the window base";
    assert q < base[s] + SLOTS "arrival dropped beyond the window";
    assert !exists k : seq_t do
      k != q & k % SLOTS = q % SLOTS & present(s, k)
    end "arrival on an occupied slot";
    ops[s][q].status := Present;
    undefine incoming;
    incoming.valid := false;
  end;
  leaving := false;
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
  last_pick := SOURCES - 1;
  undefine incoming;
  incoming.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine mux_stage;
  mux_stage.valid := false;
  undefine commit_stage;
  commit_stage.valid := false;
  undefine combine_stage;
  combine_stage.valid := false;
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
  waited := 0;
  leaving := false;
  parked := false;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- The link loads the empty operation register between two clock edges.  A
-- cycle that finds it empty is a cycle without an arrival.
ruleset s : source_t; q : seq_t; kind : 0..KINDS-1; l : line_t do
  rule "link"
    !incoming.valid & q < budget(s) & ops[s][q].status = Absent
    & forall k : seq_t do k + SLOTS > q | ops[s][k].status != Absent end
  ==>
  begin
    ops[s][q].status := Incoming;
    ops[s][q].load := (kind = 0);
    ops[s][q].line := l;
    ops[s][q].committed := false;
    if kind != 0 then
      ops[s][q].mask[0] := true;
      ops[s][q].mask[1] := (kind = 2);
    end;
    incoming.valid := true;
    incoming.source := s;
    incoming.seq := q;
  end;
end;

-- arready is held high, so the AR head leaves in the first cycle it may.
ruleset aw_ready : boolean; b_valid : boolean; retire : retire_t do
  rule "cycle"
    (retire = CAM_DEPTH | cam[retire].state = Read)
    & (!aw_ready | egress_count > 0)
    & (!b_valid | fabric_count > 0)
  ==>
  begin
    parked := false;
    cycle(aw_ready, b_valid, head_ready(), retire);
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

-- A drained state toggles this bit, so an idle cycle that changes nothing
-- anywhere else is reported as a deadlock.
rule "drained"
  drained()
==>
begin
  parked := !parked;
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

function in_flight(loads : boolean) : 0..3;
var n : 0..3;
begin
  n := 0;
  if read_stage.valid then
    if ops[read_stage.source][read_stage.seq].load = loads then n := n + 1; end;
  end;
  if mux_stage.valid then
    if ops[mux_stage.source][mux_stage.seq].load = loads then n := n + 1; end;
  end;
  if commit_stage.valid then
    if ops[commit_stage.source][commit_stage.seq].load = loads then n := n + 1; end;
  end;
  return n;
end;

function combining(loads : boolean) : 0..1;
begin
  if combine_stage.valid then
    if ops[combine_stage.source][combine_stage.seq].load = loads then
      return 1;
    end;
  end;
  return 0;
end;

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

invariant "write credits account for every holder"
  egress_credit + in_flight(true) + in_flight(false) + combining(true) + combining(false)
    + egress_count = EGRESS_DEPTH
  & tracker_credit + in_flight(true) + in_flight(false) + combining(true) + combining(false)
    + tracker_count = TRACKER_DEPTH;

invariant "a held store holds no write credit"
  in_flight(true) + in_flight(false) + combining(true) + combining(false) = 0
  & egress_count = 0 & tracker_count = 0
  -> egress_credit = EGRESS_DEPTH & tracker_credit = TRACKER_DEPTH;

invariant "hold and AR credits account for every holder"
  hold_credit + held_count() + in_flight(false) = HOLD_DEPTH
  & ar_credit + in_flight(true) + combining(true) + arq_count = AR_DEPTH;

invariant "each CAM entry has one owner"
  forall c : cam_t do
    cam[c].state != Free ->
      (ops[cam[c].source][cam[c].seq].load & ops[cam[c].source][cam[c].seq].cam = c)
  end;

invariant "each load holds its own CAM entry"
  forall s : source_t do forall q : seq_t do
    (ops[s][q].status = Picked | ops[s][q].status = Queued | ops[s][q].status = Served)
    & ops[s][q].load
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

invariant "each picked operation in exactly one stage"
  forall s : source_t do forall q : seq_t do
    ops[s][q].status = Picked ->
      (read_stage.valid & read_stage.source = s & read_stage.seq = q ? 1 : 0)
      + (mux_stage.valid & mux_stage.source = s & mux_stage.seq = q ? 1 : 0)
      + (commit_stage.valid & commit_stage.source = s & commit_stage.seq = q ? 1 : 0)
      + (combine_stage.valid & combine_stage.source = s & combine_stage.seq = q ? 1 : 0)
      = 1
  end end;

invariant "tracker valid bits match the count"
  forall t : 0..TRACKER_DEPTH-1 do tracker[t].valid = (t < tracker_count) end;

invariant "the AR head waits for exactly the writes older than it"
  forall a : 0..AR_DEPTH-1 do a < arq_count -> arq[a].ahead = older_writes(a) end;

invariant "the AR head may issue once every older write has its B"
  arq_count > 0 & older_writes(0) = 0 -> head_ready();

invariant "a timed-out line with room leaves within the bound"
  waited < WAIT_BOUND;

invariant "memory at the end holds the last store of a source"
  drained() ->
    forall l : line_t do forall b : byte_t do
      memory[l][b] = 0
        ? !exists s : source_t do expected(s, OPS, l, b) != 0 end
        : memory[l][b] = expected((memory[l][b] - 1) / OPS, OPS, l, b)
    end end;
