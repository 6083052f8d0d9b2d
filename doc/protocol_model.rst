============================
rrwc Ordering Protocol Model
============================

1 Design
========

The ordering protocol of the rrwc (reorder window, scheduler credits, commit
with hold and cancel, combiner, write tracker, AR queue and read retire) is
checked in two Murphi models before its RTL. Both are explicit-state models
for Rumur and are run by ``make model``, which builds into ``build/model/``
and fails on any error, crash or run longer than ten minutes. The run is
outside CI.

``model/rrwc_messages.m`` is the message model. Every unit is a process that
takes one message per step in any order: the link, the window, the scheduler,
commit, the hold queue, the combiner, the egress queue, the write tracker, the
AW, W and B channels, the AR queue, the slave and the consumer that retires
reads. A message that its receiver does not expect is an assertion. The state
graph has no cycle, so a state in which no rule is enabled before every
operation has drained is reported as a deadlock.

``model/rrwc_pipeline.m`` is the pipeline model. One rule is one core clock
cycle and advances every stage in a fixed order: AR issue, B response, AW and
W handshake, combine stage (cycle 7), timed-out flush, AR enqueue, idle
counters, pick (cycle 3), commit (cycle 6), read retire, stage shift and
window write (cycle 2). Its parameters are awready, the B response and the
retired ARID. The link loads the empty operation register between clock
edges. It holds every table of the plan: arrival bitmap, base and pick
pointer per source, round-robin pointer, the four credit counters, CAM, hold
queue with match vectors, open lines with idle counters and recency, egress
queue, tracker FIFO of lines with valid bits, and AR queue with ahead counts.
It has only the stalls, cancels and bypasses that the specification states.

In both models the slave applies a write at its B, the latest moment that
AXI4 allows, and a read is checked both at its AR handshake and at its
retire. So a read that passes an older write without its B, and a write that
passes a read that has not retired, both show up as wrong data.

2 Sizes
=======

The models run at the smallest sizes at which requests collide. Table 1 lists
them against the design.

.. table:: Table 1. Model sizes

   =====================  =========  ========  ========  ===============================
   Item                   Design     Messages  Pipeline  Note
   =====================  =========  ========  ========  ===============================
   Sources                32         2         2
   Operations sent        unbounded  3 and 2   3 and 2   source 0 sends 3
   Window slots           16         2         2         the third operation stalls
   Line addresses         2^42       2         2
   Bytes per line         64         2         2         masks {0} and {0, 1}
   Open lines             3          1         2
   CAM entries            CAM_DEPTH  2         2
   Hold-queue entries     8          1         2
   AR-queue entries       4          1         1
   Egress lines           8          2         2
   Tracker entries        128        2         2         each compared by its full line
   FLUSH_TIMEOUT          1 to 255   any time  2 cycles
   Picked, not committed  3 stages   2         3 stages
   =====================  =========  ========  ========  ===============================

Each operation is chosen as it arrives: a load, a store with mask {0} or a
full store, to either line. The link reorders a source by less than the
window, so an operation arrives only after every one two or more older has
arrived. The egress and tracker sizes of two let a store at commit and one
younger operation of its source be in flight together, which the cancel
needs. Because a held store returns its write credit, they also let another
source take both write credits while a store is held. As in the design, the
tracker compares whole lines, so with two lines a read can pass an older
write of the other line.

3 Properties
============

Table 2 lists the properties. Each is an invariant or an assertion in both
models unless the table says otherwise. A reachability property is a cover,
and a run in which a cover is never reached fails.

.. table:: Table 2. Properties checked

   ===========  ==================================================================
   Kind         Property
   ===========  ==================================================================
   Ownership    each CAM entry (ARID) belongs to one load, and each load holds its own
   Ownership    each hold-queue entry holds one store, at most one per source
   Ownership    an address is in at most one open line
   Ownership    each picked operation is in exactly one stage (pipeline)
   Credits      every credit is held by exactly one operation, line or entry, and no
                counter leaves its range (no credit negative or above its size)
   Credits      a held store holds no write credit: with no operation picked or in
                the combine stage and the egress queue and tracker empty, every
                write credit is free whatever the hold queue holds
   Credits      a source is picked with every write credit free while another
                source's store is held (cover)
   Data         a load reads, in every byte, the latest earlier store of its own
                source to that line (a byte written by another source is free)
   Data         when drained, every byte of memory holds the last store to it in
                the order of the source that wrote it
   Order        stores of one source to one line reach memory in sequence order,
                none skipped
   Order        commit takes each source's operations in sequence order, each once
   Order        a read issues only after every earlier store of its own source to
                that line has its B
   Order        the AR head's ahead count equals the tracker entries older than it,
                and the head may issue once they have their B, whatever younger
                writes of its line follow
   Order        the AR head's ready flag is clear while the queue is empty
                (messages)
   Order        a read issues while an older write of the other line waits for
                its B (cover)
   Deadlock     every operation drains: no drop at a full window (ingress stalls),
                no state without a way forward
   Deadlock     a timed-out line that has room leaves within 5 cycles, because picks
                and releases stop while it waits (pipeline)
   Pipeline     at most one line leaves the combiner per cycle (pipeline)
   ===========  ==================================================================

4 Results
=========

Table 3 gives the measured runs of ``make model`` with four threads, on
Rumur v2025.02.02 with the checker compiled at -O2 -mcx16. The cover of a
pick with every write credit free was reached 15,344 times in the message
model and 174,976 times in the pipeline model. The cover of a read that
passes an older write of the other line was reached 656,084 and 647,188
times.

.. table:: Table 3. Model runs

   ===============  ============  =============  ========  =========
   Model            States        Rules fired    Time      Result
   ===============  ============  =============  ========  =========
   rrwc_messages    16,177,617    48,364,502     116 s     no error
   rrwc_pipeline    29,322,863    68,859,123     274 s     no error
   ===============  ============  =============  ========  =========

Each property was shown to fail. A copy of a model with one rule broken was
run for each row of Table 4, and the checker found every one.

.. table:: Table 4. Runs with one rule broken

   ========  ==========================================  =============================================  =====
   Model     Rule broken                                 Reported                                       Steps
   ========  ==========================================  =============================================  =====
   messages  AR head does not wait for older writes      read issued before an earlier write has its B  13
   messages  same, and that assertion removed            load does not see the latest earlier store     9
   messages  AR head ignores its ahead count             AR head may not issue, older writes done       22
   messages  a full store ignores the open line it hits  a store of one source to one line skipped      18
   messages  pick takes CAM entry 0, free or not         each load holds its own CAM entry              8
   messages  a cancel leaves the pick pointer            deadlock                                       26
   messages  a held store does not block its source      released store of a source not blocked         11
   messages  the window drops instead of stalling        arrival dropped beyond the window              4
   messages  a hold keeps the write credit               write credits account for every holder         8
   messages  same, and that invariant removed            a held store holds no write credit             8
   pipeline  commit compares the open lines before       load misses an open line of its address        9
             the combine stage of the same cycle
   pipeline  a hold does not cancel the stage 3 pick     each hold entry has one store                  13
   pipeline  ahead is counted before the forced flush    read issued before an earlier write has its B  10
   pipeline  the scheduler ignores a timed-out line      egress credit below zero                       19
   pipeline  a cancel keeps the write credit             write credits account for every holder         11
   pipeline  retire at commit as first written           deadlock                                       22
   pipeline  a timed-out line leaves beside another      two lines leave the combiner in one cycle      19
   pipeline  a hold keeps the write credit               write credits account for every holder         8
   pipeline  same, and that invariant removed            a held store holds no write credit             8
   ========  ==========================================  =============================================  =====

The third row was run with the message model as it stands. The other
message-model rows were run with an AR head that waited for an empty tracker
or a zero ahead count and had no ready flag.

The covers were shown to fail in the same way. With copies of both models in
which a hold keeps the write credit and a release takes none, each run
explored its whole state space (13,004,751 and 28,866,719 states) without
reaching the cover of a pick with every write credit free and reported it as
an error. With a copy of the message model in which the AR head waits for an
empty tracker or a zero ahead count, as if every line had one hash, the run
explored its whole state space (14,965,695 states) without reaching the
cover of a read that passes an older write of the other line and reported it
as an error.

5 Counterexample
================

One counterexample was found, in the pipeline model, against the ordering
rules as first written. It is a deadlock. The events are given below by cycle.

1. Source 0 loads line X. It is picked, commits (its CAM entry becomes
   valid), misses the open lines and issues its AR.
2. Source 1 stores to line X with a partial mask. It is picked behind the
   load.
3. In the cycle in which the store is at commit, the retire of the load's
   ARID arrives. Commit compares against the CAM valid bits at the start of
   the cycle, so the store is held with the load's bit set in its match
   vector. The retire frees the CAM entry and clears its bit in every
   hold-queue entry that already exists, but not in the one being written.
4. The store's bit stays set for an entry that is free. It clears only if a
   later load takes the same index and retires. With no such load, source 1
   stays blocked, and the store never reaches memory.

The fix is a bypass: a retire clears its bit also in the hold-queue entry
that commit writes in the same cycle. The hold decision
itself is unchanged, so a store held in this way is released in the next
cycle. The fixed model passes (Table 3).

The testbench covers it with a directed test. Source 0 sends a load of line
X. After its AR handshake, source 1 sends a full-mask store to line X. The
test retires source 0's read with rr_valid in one cycle of a sweep from three
cycles before to three cycles after the cycle in which the retire reaches the
store's commit, allowing for the boundary register of rr_valid. There is one
run per offset, and no further load is sent. In every run the store must appear on
AW and W within 20 cycles of the retire, and the stores-held field of STATUS
must return to 0.

6 Decisions
===========

The points below were open in the ordering rules and are fixed as follows.
The RTL must follow them, since the model runs rest on them.

* Commit compares a store against the CAM valid bits at the start of its
  cycle, so a load that committed in the cycle before is seen.
* Commit's open-line compare sees what the combine stage does in the same
  cycle (an allocation, a merge that fills a line, an eviction or a forced
  flush) and passes the hit to the combine stage. A released store makes its
  own compare in the combine stage.
* A held store returns its write credit at the hold and keeps only its
  hold-queue entry while it waits. Its release takes a write credit again.
* While a store is releasable the scheduler picks nothing. The store enters
  the combine stage in the first cycle in which no committed operation does,
  a write credit is free at the start of the cycle and no open line has timed
  out. Its source is unblocked in that cycle.
* While any open line has timed out the scheduler picks nothing and the hold
  queue releases nothing. The line may leave in a cycle in which an egress
  line and a tracker entry are free at the start of the cycle and no other
  line leaves, and it takes both. A timed-out line therefore takes a returned
  write credit ahead of a release.
* A line that merges in a cycle does not time out in that cycle, since the
  merge clears its idle counter.
* A load's ahead count is the tracker occupancy at the end of its enqueue
  cycle. It counts the forced flush and any other line that enters in that
  cycle, and leaves out an entry that a B pops in it. Entries already in the
  AR queue are decremented by that pop.
* The window check of an arrival uses the base at the start of the cycle, so
  an arrival stalled behind the base operation waits one cycle after that
  operation commits.
* Credits returned in a cycle can be taken by a pick or a release in the
  next cycle.

The RTL lets a timed-out line leave only in a cycle in which no operation is
in the combine stage and a write credit is free, which is narrower than the
rule above. No other line leaves in such a cycle, so the pipeline model lets
the line leave in every cycle that meets the RTL's condition, and the
message model lets it leave at any step with a write credit free. The models
therefore cover the RTL's choice, and they also try a line that leaves beside
an operation that makes no line leave, which the RTL never does. The wait
bound of Table 2 is checked for the pipeline model's rule. In the RTL the
line also waits for the operations already picked to pass the combine stage,
which the stop on picks and releases bounds (specification, section 5).

The AR-queue head's ready test is a register in the RTL that is set when the
test passes and holds until the issue. The message model has the same flag,
set by a step of its own, so any event can fall between the test and the
issue. The pipeline model tests the head at the start of the cycle in which
it issues, so the RTL issues a head one cycle later than that model, and the
flag's hold until the issue is checked in the message model only.

The RTL adds registers for timing that the models do not have. A credit
return reaches the scheduler one cycle later, the write credit that a hold
returns included, so it is taken by a pick or a release two cycles after the
return. A release is decided in the commit cycle, one cycle before the store
reaches the combine stage, so its credit and timeout tests are a cycle older
than in the pipeline model. A stalled arrival is stored two cycles after its
base operation commits, not one. The CAM and open-line compares run one cycle
ahead on the line that is about to reach commit, and their results are
qualified by the state at the start of the commit cycle, which keeps the
decisions above. An extra cycle before a credit return, a release or an
arrival only delays it, and it is covered by the testbench rather than by the
models.

7 Not Covered
=============

The models leave out what is listed below. Each model lists the same in a
comment section.

* More than two sources, two lines and two bytes, and the store mask {1}.
* Sequence wrap, duplicate and behind-window arrivals, and the programmed
  WINDOW (every arrival is within the two slots or stalls).
* Stray B responses and stray retires, resets, and the counters.
* In the message model, eviction between two open lines (there is one open
  line) and every same-cycle hazard, which the pipeline model covers.
* In the pipeline model, eviction (two lines fit the two open lines), a
  separate wready, and arready low (it is held high).
* In the message model, with one hold-queue entry, at most one store is
  between pick and commit.
* The SRAM contents and the unpacker. The SRAM is seen only as the bank that
  a pick may not read in the cycle of a write.
