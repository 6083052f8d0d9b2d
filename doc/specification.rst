==================
rrwc Specification
==================

1 Design
========

The rrwc is the receive reorder and write combiner of one 400G scale-up port
of an AI accelerator, and the accelerator carries sixteen copies. It takes
loads and stores from the port's link layer, puts each source's operations
back in sequence order, merges stores to the same 64-byte line and issues the
result to the fabric as AXI4 writes and read addresses. Operations arrive out
of order, because the switch planes spray each source's traffic. The block is
one flat hardened level in ASAP7 at 1.06 GHz (943 ps) with ten
fakeram_256x128 SRAM macros, and data flows from the link on the west edge to
the fabric on the east edge. The planned size of about 50,000 instances was
an estimate. The corrected planned size is about 74,000 instances with the
macros, the first synthesis count at CAM_DEPTH 24 (section 14.1).

Table 1 lists the names that the RTL, the constraints, the flow and the
sign-off configuration share.

.. table:: Table 1. Fixed names

   =============================  ======================================================
   Item                           Name
   =============================  ======================================================
   Level and top module           rrwc
   Sign-off configuration         signoff/rrwc.toml, including signoff/rrwc.limits.toml
   Clocks (SDC name = port)       core_clk, ctrl_clk, test_clk
   Modes                          func, shift
   Resets (active low)            core_rst_n, ctrl_rst_n
   Link ingress, west             lnk_valid, lnk_ready, lnk_data[511:0]
   Read retire, west              rr_valid, rr_id[5:0]
   AXI4 master, east              m_axi\_ with the standard channel signal names
   AXI4-Lite slave, south         s_axil\_ (32-bit data, 12-bit address)
   Scan, south                    scan_en, scan_in[15:0], scan_out[15:0], test_mode
   Sizing parameter               CAM_DEPTH = 24 (range 24 to 36)
   =============================  ======================================================

The block must meet the targets in Table 2. Ports and registers are specified
in the Interface document.

.. table:: Table 2. Targets

   ======================================  ==============================================================
   Target                                  Limit
   ======================================  ==============================================================
   Setup and hold                          closed in func and shift
   Setup corner, core_clk                  943 ps at SS, 0.63 V, 100 C (hold at SS and FF)
   Insertion delay                         at most 350 ps on core_clk, 420 ps on ctrl_clk
   Clock skew                              at most 80 ps
   SLVT share                              at most 28% of standard cells
   Static IR drop per rail                 at most 3% at 1.25 times full-load power
   Idle power                              standard cells at most 15% of full load, no SRAM enabled
   Quarter-load power                      standard cells at most 40% of full load, each macro
                                           enabled in at most 30% of cycles
   sustained_ops_per_kcycle (workload)     at least 800
   peak_ops_per_kcycle (peak)              at least 1000
   store_latency_cycles (latency)          at most 13
   Size                                    about 74,000 instances, macros included (section 14.1)
   ======================================  ==============================================================

2 Function and Pipeline
=======================

2.1 Units
---------

The block has six units behind four wrappers, with one module per file.
rrwc_order holds the window, the commit stage and the combiner, and
rrwc_egress holds the write tracker and the AR queue. Table 3 lists the
modules of each unit.

.. table:: Table 3. Units and modules

   ================  ================================================  ==========================================
   Unit              Modules                                           Work
   ================  ================================================  ==========================================
   Unpacker          rrwc_unpack                                       aligns one operation per cycle
   Reorder window    rrwc_window, rrwc_sched                           stores arrivals, picks the next operation
   Hazard check      rrwc_commit, rrwc_cam, rrwc_holdq, rrwc_tracker,  orders stores and reads on one line
                     rrwc_arq
   Write combiner    rrwc_combine                                      merges stores into three open lines
   Egress            rrwc_egress                                       AXI4 write and read address channels
   Control           rrwc_ctrl, rrwc_counters                          AXI4-Lite slave, registers, counters
   Wrappers          rrwc_sram, rrwc_clkgate, rrwc_clkmux, rrwc_sync   SRAM macro, ICG cell with test enable,
                                                                       test clock mux, two-flop synchronizer
   ================  ================================================  ==========================================

2.2 Pipeline
------------

Table 4 gives the work of each pipeline cycle for a store. Cycle 0 is the
handshake of the flit that carries the operation's header, and the work of a
cycle is registered at its end. A store takes five lanes, so its payload
always ends in the next flit, and the unpacker extracts it once both flits are
in the buffer. A load takes one lane and needs no second flit.

.. table:: Table 4. Pipeline

   =====  ========  ==========================================================================================
   Cycle  Unit      Work
   =====  ========  ==========================================================================================
   0      unpack    header flit into the four-flit buffer, behind a registered lnk_ready
   1      unpack    next flit into the buffer, carrying the store's last payload lane
   2      unpack    lane pointer, 8-lane window over two flits, 4:1 lane rotate into the operation register
   3      window    distance to the base from the window's own copy of the fields, arrival bit set, write
                    register of the bank loaded, or the operation held if it must stall
   4      window    SRAM write, round-robin pick over 32 sources from the bits set in cycle 3, read address
                    register
   5      window    SRAM read, one cycle after the write, pick applied to the pointers and credit counters
   6      window    bank mux into the 640-bit read register, CAM compare on the line leaving the SRAM
   7      hazard    commit: CAM match qualified by the valid bits, hold or cancel decision, open-line compare
                    on the line entering the combiner
   8      combine   byte-mask merge on the registered open-line match, allocation and eviction
   9      egress    AW and W output registers, loaded straight from the combiner when the egress queue is
                    empty
   =====  ========  ==========================================================================================

The read follows the write by one cycle, an odd distance. When one source
streams in order, its next operation therefore writes the other bank while
this one is read.

2.3 Latency and Rate
--------------------

Store latency is the number of core_clk edges from the edge that takes the
header flit to the edge at which m_axi_awvalid rises for the store (9 from
idle). An in-order store with a full 64-byte mask is not held for merging. It
leaves the combiner in cycle 8 and, with the egress queue empty, loads the
output registers at the end of cycle 9. Against the limit of 13, four cycles
remain. The limit applies to a store with nothing older of its own source in
the block, at up to the link rate with the fabric ready. Waits behind other
sources' operations at the pick, or behind lines in the egress queue, add to
it.

The block drains one operation per cycle when operations alternate banks,
and one every 1.25 cycles when they arrive random across both banks, which is
the link's own limit for stores (section 14.2). The workload figure depends
on how far the switch planes displace each source's operations (section 15).

3 Reorder Window
================

3.1 Storage
-----------

The window holds 32 sources by 16 slots. For sequence number seq the slot is
seq[3:0], the bank is seq[0] and the row is {source, seq[3:1]}. Each bank has
256 rows, and a source's consecutive operations alternate banks. Each bank
contains four payload macros (lane k holds bytes 16k to 16k+15) and one header
macro. A store writes and reads all five macros of its bank, and a load only
the header macro. The macros are single-port, and a write has priority in its
bank, so a read never stalls the link. The arrival bitmap, a load flag per
slot (512 bits each), and each source's base (the next sequence number to
commit) and pick pointer are flops.

3.2 Arrivals
------------

An arrival is classed by its distance d = (seq - base) mod 256 from its
source's base. Table 5 gives the outcome of each class, where W is the
programmed WINDOW (1 to 16, default 16).

.. table:: Table 5. Arrival outcomes

   ===========  ==================  ==========================================  ===========
   d            Slot                Outcome                                     Counted in
   ===========  ==================  ==========================================  ===========
   0 to W - 1   free                stored                                      none
   W to 15      free                stored                                      VIOLATIONS
   0 to 15      occupied            dropped as a duplicate                      DROPS
   16 to 127    base slot present   ingress stalls until d < 16                 none
   16 to 127    base slot empty     dropped, beyond the sender's guarantee      DROPS
   128 to 255   any                 dropped as behind the base                  DROPS
   ===========  ==================  ==========================================  ===========

Every load and store that the window stage takes is counted once in OPERATIONS
and once in STORES or LOADS, whether it is stored or dropped. A smaller WINDOW
only changes what is counted and never loses an operation within 16 of the
base.

A stalled operation is held in the window stage, while the unpacker loads the
next operation into its operation register and stops there. The flit buffer
then fills, and lnk_ready is low in every cycle in which it holds four flits.
The held operation's class is evaluated again in every cycle against its
source's base at the start of the cycle. Once its distance is below 16 it is
stored one cycle later, which lets the scheduler see its bank as written, so
it is stored two cycles after the base operation commits. The sender
guarantees that the switch planes reorder a source's operations by less than
16. Under that guarantee the stalled source's base operation has arrived. It
drains without help from ingress, and the stall always ends.

3.3 Scheduler and Credits
-------------------------

In each cycle the scheduler picks at most one source, by round robin, among
the sources that meet all of these conditions:

* the slot at the pick pointer is present,
* its bank is not written in the read cycle,
* the source has no held store,
* the credits that its operation needs are available.

No source is picked while a released store or a timed-out line waits to
enter or leave the combiner. An operation takes its credits at the pick, three
cycles before commit, because nothing after the pick can stall. Table 6 lists
the credits and when each is taken and returned.

.. table:: Table 6. Credits

   ==============  ===========================  =======  ==========================================================
   Holder          Credit                       Taken    Returned
   ==============  ===========================  =======  ==========================================================
   store           hold-queue entry (8)         pick     at commit if not held, else at release
   store           write credit (egress line    pick     at the hold if held, else at the combiner if no line
                   and tracker entry)                    leaves for it, else the egress line at its AW and W
                                                         handshakes and the tracker entry at its B
   released store  write credit                 release  as for a store that is not held
   load            CAM entry (CAM_DEPTH)        pick     at the retire on rr\_ after commit
   load            AR-queue entry (4)           pick     at the AR handshake
   load            write credit                 pick     at the combiner if it forces no flush, else as for a store
   timed-out line  write credit                 leave    the egress line at its AW and W handshakes and the tracker
                                                         entry at its B
   cancelled       every credit it took         pick     at the cancel
   ==============  ===========================  =======  ==========================================================

A held store returns its write credit at the hold and keeps only its
hold-queue entry while it waits. Its release takes a write credit again, so a
released store leaves the hold queue only in a cycle in which a write credit
is free and no timed-out line waits to leave. No operation is picked while a
release waits, so write credits only come back, and the wait is bounded by
the drain of the egress queue and the write tracker.

The grant loads only a registered one-hot pick. The picked source's pointer,
its head slot and every credit counter take the pick one cycle later, in
cycle 5. In between, the source's pointer reads one higher and its head is the
slot after the picked one, which is held ready in flops. Each counter keeps
registered tests for one and for two credits left, and the availability test
subtracts a take still on its way, so a take never reaches a counter in its
own cycle and no credit is counted twice. Returns reach the counters one cycle
after their event, a hold's return of the write credit included. The returns
from the egress (the AW and W handshakes, the B response and the AR
handshake) are registered at the egress boundary, so an AXI4 ready never
reaches a counter in its own cycle. A credit returned in a
cycle can therefore be taken by a pick two cycles later. The CAM index for the
next load is chosen one cycle ahead from the free entries and avoids the index
chosen before it, so with a single free index a load can be picked only every
other cycle.
The scheduler leaves a bubble on request. A bubble is a cycle without a pick,
and it reaches the combiner four cycles later as a cycle in which no committed
operation arrives.

3.4 Commit, Hold and Cancel
---------------------------

Commit is cycle 7. For every operation that commits (a load, a store that goes
on, or a store that is held), the arrival bit clears and the source's base
advances by one. The base does not move at the pick.

A store whose line matches valid CAM entries is held. It moves with its data,
mask and a copy of the match vector into the hold queue, and its source is
blocked from picks one cycle later, when its pick pointer is rewound. The
same source's younger operations that are already
picked (in cycle 4, 5 or 6 of their own pipelines) are cancelled and return their credits. Their
arrival bits are still set, and the pick pointer returns to the base, which is
the operation after the held store.

A held store is released when every CAM entry in its match vector has retired.
Retires only clear bits of the vector, and reads that commit later never join
it, so loads that keep polling the line cannot delay the store. The released
store enters the combiner in a bubble that it requests from the scheduler,
with the write credit that it takes at the release (section 3.3), and its
source is unblocked at the release.

The hold queue has eight entries, each with a store's data, mask, line,
source and match vector. A source has at most one held store, and held stores
of different sources are released in any order, one per bubble.

3.5 Same-Cycle Rules
--------------------

Several events can meet in one cycle. The rules below settle each case. The
protocol models rest on them, and the testbench checks them at the ports.

* Commit compares a store against the CAM valid bits at the start of its
  cycle, so a load that committed in the cycle before is seen and holds the
  store.
* A retire clears its bit in every hold-queue entry, including the entry that
  commit writes in the same cycle. A store held against a read that retires
  in its commit cycle is therefore released in the next cycle.
* Commit's open-line compare sees what the combiner does in the same cycle
  (an allocation, a merge that fills a line, an eviction or a forced flush).
  A released store makes its own compare in the combine stage.
* A released store leaves the hold queue in the first cycle in which no
  operation commits, a write credit is free at the start of the cycle and no
  timed-out line waits. It enters the combine stage in the next cycle, and its
  source is unblocked at the release.
* A timed-out line leaves in a cycle in which no operation is in the combine
  stage and an egress line and a tracker entry are free at the start of the
  cycle, and it takes both.
* A line that merges in a cycle does not time out in that cycle.
* A load's ahead count is the tracker occupancy at the end of its enqueue
  cycle. It counts a forced flush and any other line that enters in that
  cycle, and leaves out an entry that a B response pops in it.
* The window check of an arrival uses its source's base at the start of the
  cycle.

4 Hazard Check
==============

4.1 CAM
-------

The CAM holds CAM_DEPTH entries, each a 42-bit line address with a state of
free, reserved or valid. A load reserves a free entry at its pick, and the
entry's index becomes the load's ARID. At commit the load writes its line and
the entry becomes valid. A retire (rr_valid with rr_id) frees a valid entry,
and a cancelled load frees its reserved entry. rr_valid and rr_id pass through
a boundary register, so a retire acts one cycle after its pulse at the port.

A store's match vector holds the valid entries that match its line. The line
fans out to every entry, so the compare runs one cycle ahead, in the fetch
cycle, on the line leaving the SRAM. The registered result is qualified at
commit by the valid bits at the start of the cycle. A load that commits in
the fetch cycle is compared with its own line, and an entry that retires by
commit drops out through its valid bit.

4.2 Write Tracker
-----------------

The write tracker keeps up to 128 writes outstanding. It is a FIFO of 42-bit
line addresses in issue order, with a valid bit for each entry. A line enters
the tracker in the cycle in which it leaves the combiner, not at its AW
handshake, and its entry is loaded and set valid then. A B response pops the
head and clears its valid bit. Every write uses AWID 0, so the fabric returns
B responses in issue order.

The tracker compares one line, that of the AR-queue head, with all 128
entries and reports it busy when a valid entry holds it. The compare reads
the entries as they stand at the start of the cycle, so a pushed line is busy
from the cycle after its push, and no read can pass the write in the gap.

4.3 AR Queue
------------

The AR queue holds four loads in order. Each entry stores the line, the ARID
and an ahead count. The ahead count is set at enqueue to the number of tracker
entries, counting a line that enters the tracker in the same cycle, and every
tracker pop decrements each nonzero ahead count.

Only the head is tested. It is ready when no valid tracker entry holds its
line or its ahead count is zero, and the result is kept in one registered
flag, so the issue decision starts from flops. The flag clears when the head
issues. A load that enters an empty queue, or that becomes the head when the
one before it issues, is first tested in the next cycle, so heads issue at
most every second cycle. Once set, the flag holds until the issue. Writes
only drain, and a write to the head's line that enters the tracker later is
either held behind the load's CAM entry or comes from another source, whose
order against the load is free.

AXI4 orders nothing between the read and write channels, so a read must wait
for the older writes to its own line. Writes to other lines delay it only while
an earlier load in the queue waits for its own line, since only the head is
tested, and the ahead count bounds each wait to the writes that were
outstanding when the load was queued.

4.4 Compare Order
-----------------

Every compare sees the state that the operations ahead of it leave, including
a load committed one cycle earlier, a line allocated one cycle earlier and a
line entering the tracker in the same cycle. Order between sources is free.

5 Write Combiner
================

The combiner has three open lines. Each contains 512 data bits, a 64-bit mask,
a 42-bit line address and an idle counter, and the lines are kept in order of
their last merge. Table 7 gives the outcome for the operation that arrives in
cycle 8, from commit or from a release. At most one line leaves per cycle.
The open-line compare runs one cycle ahead, on the line that commit loads into
the combiner input register, so only a registered match reaches the merge
multiplexers.

.. table:: Table 7. Combiner outcomes

   =====================  =====================  ============================================================
   Operation              Open lines             Outcome
   =====================  =====================  ============================================================
   store                  hits line i            merges under its mask (its bytes win), line i becomes most
                                                 recent with idle counter 0, and leaves if its mask is full
   store, full mask       miss                   leaves at once as its own line, no open line changes
   store, partial mask    miss, a line free      takes the free line
   store, partial mask    miss, none free        the least recently merged line leaves, the store takes
                                                 its place
   load                   hits line i            line i leaves first (forced flush), then the load enters
                                                 the AR queue
   load                   miss                   enters the AR queue
   =====================  =====================  ============================================================

An open line's idle counter counts cycles without a merge. The line has timed
out when the counter reaches FLUSH_TIMEOUT (default 16), and it must then
leave. A store that reaches a timed-out line before the line leaves merges
into it as into any open line, and the idle count restarts. A timed-out line
takes the next returned write credit ahead of the scheduler and the hold
queue, which pick and release nothing while the line waits. The line leaves
in the first cycle in which that credit is free and no operation is in the
combine stage, which the scheduler provides with a bubble. Its wait after the
timeout is therefore bounded by one credit return plus the pipeline depth.
The timeout is compared one cycle ahead on the next idle count, so a new
FLUSH_TIMEOUT reaches the compare one cycle after it is written.

A line that leaves enters the egress and the write tracker in the same cycle.

6 Egress
========

The egress holds EGRESS_DEPTH (8) lines, counting the line in the output
registers. AW and W of a line are presented in the same cycle as one 64-byte
beat, with AWID 0 and WSTRB equal to the line's mask. Each valid drops at its
own handshake, and the next line is loaded when both have completed, from the
queue head or, when the queue is empty, straight from the combiner. The AR
output register holds m_axi_arvalid until its handshake. The AW, W and AR
handshakes and the B response are registered before they leave the unit, so
awready, wready and arready reach only the valid flops, the queue pointers and
the output register enables. A B response pops the
tracker, and m_axi_bready is high whenever the core domain is out of reset.
There is no R channel. Read data goes from the fabric to its consumer, which
retires the read on rr\_.

7 Control
=========

The AXI4-Lite slave on ctrl_clk holds WINDOW and FLUSH_TIMEOUT, which the core
logic reads directly, and reads STATUS and eleven 32-bit counters from the
core domain over the synchronous 2:1 crossing. No synchronizer is used between
the clocks, because they have a fixed phase. The Interface document gives the
registers.

8 Clocks, Modes and Resets
==========================

8.1 Clocks and Modes
--------------------

Table 8 lists the clocks and their modes. ctrl_clk is divided from core_clk's
source outside the block with rising edges aligned, so the two are timed as
synchronous with a fixed phase.

.. table:: Table 8. Clocks

   ==========  =================  =====  =============================================================
   Clock       Period             Mode   Sinks
   ==========  =================  =====  =============================================================
   core_clk    943 ps (1.06 GHz)  func   all logic but the control unit, and the ten macros
   ctrl_clk    1886 ps (530 MHz)  func   AXI4-Lite slave and control registers
   test_clk    10 ns (100 MHz)    shift  both trees through the clock muxes
   ==========  =================  =====  =============================================================

In func, test_mode and scan_en are 0 by case analysis. In shift both are 1.
Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF. Uncertainty is 28
ps for setup and 8 ps for hold, with 5% OCV on cells and nets. The
fakeram_256x128 arcs take a 10% derate at every corner, because the macro has
a typical timing view only.

8.2 Resets
----------

Each reset is asynchronous at its port and is synchronized in its own domain
by rrwc_sync (two stages) into a synchronous reset, because ASAP7 has no scan
flop with an asynchronous reset. Table 9 gives each reset's minimum length
and effect.

.. table:: Table 9. Resets

   ==========  ========  =================================  ====================================================
   Reset       Domain    Minimum low                        Clears
   ==========  ========  =================================  ====================================================
   core_rst_n  core_clk  4 core_clk cycles (3.77 ns)        window, bases, pick pointers, hold queue, CAM,
                                                            tracker, AR queue, egress queue, open lines
                                                            (discarded) and counters
   ctrl_rst_n  ctrl_clk  4 ctrl_clk cycles (7.54 ns)        WINDOW and FLUSH_TIMEOUT (to 16), AXI4-Lite slave
   ==========  ========  =================================  ====================================================

Edges are counted from the first one at which the first synchronizer stage
captures the low port. The synchronous reset is asserted after edge 2, and
every reset flop on the free-running clock takes its reset value at edge 3. The
reset flop that holds every unit enable at 1 is set at the same edge 3, so a
unit whose clock gate was closed receives its first edge at edge 4, and the registers behind it
(under the unit gate and its register gates, with the SRAM enables and write
strobes) reset there. A unit that was busy has its gate open and resets at
edge 3. Every core register is therefore in its reset state after edge 4,
which is four core_clk edges after core_rst_n falls, or five when the first
stage misses the first edge.

The synchronous reset acts at one edge for each edge at which the first stage
captured the low port, and the gated registers need two of them. A pulse of N
cycles gives N captured edges, or N - 1 when the port's asynchronous fall is
missed, so the core domain needs three cycles and the stated four keep one
spare cycle. With a single captured edge the enables turn on too late, and a
closed unit keeps its state (a source's window base, for example). The control
domain has no unit gate, so one captured edge clears it and its four cycles
keep two spare. The length does not grow with the pipeline, because every
valid and state flop takes the synchronous reset itself rather than from the
stage before it. After core_rst_n rises, lnk_ready and m_axi_bready rise at
the third core_clk edge, or the fourth when the first stage misses the rise.

No handshake between the two domains needs clearing, since the crossing is
synchronous and has no request and acknowledge pair. The AXI4 and
AXI4-Lite handshakes are cleared at both ends, because core_rst_n is shared
with the link-layer tile and the fabric's AXI4 port, and ctrl_rst_n with the
AXI4-Lite master. Both clocks must run during either reset. The link layer
restarts every source at sequence 0 after a core reset.

A core reset alone leaves WINDOW and FLUSH_TIMEOUT. A control reset alone
returns them to 16 and leaves core traffic running, since a larger window is
always safe. The port behaviour during and after each reset is given in the
Interface document.

9 Clock Gating
==============

Clock gating has two levels. Four unit clock gates (rrwc_clkgate) stop a
whole unit when it has no work, and register gates inferred by synthesis stop
each pipeline stage and storage entry that does not load in a cycle. Table 10
lists the unit gates.

.. table:: Table 10. Unit clock gates

   ========  ================================================  ==========================================================
   Gate      Clocks                                            Enable, OR of
   ========  ================================================  ==========================================================
   unpack    flit buffer, lane pointer, operation register     a link valid, a flit in the buffer with no registered
                                                               wait, a draining operation register
   window    window, scheduler, read path and the ten macros   an operation in the window stage, a bank write, an
                                                               address, fetch or read valid, a cancel, a present head at
                                                               an unblocked source, a rewind, a release request, and the
                                                               cycle after a rewind or a release
   commit    CAM entries and compare, hold queue entries,      a fetch or read valid, a release request, the combiner
             combiner input, open lines, combiner outputs      input valid, a timed-out line
   egress    egress queue, tracker, AR queue, output           a line or load from the combiner, a queued line, AW or W
             registers                                         valid, a registered B, loaded tracker selects, a queued
                                                               load or AR valid
   ========  ================================================  ==========================================================

Each unit enable is formed in the cycle that it gates, as the OR of flops
which show that some register under the gate loads in that cycle. Every term
is a stage valid, a request or a state flag, or a compare of a few bits, so the
enable lies a few gates after its flops. A unit takes no edge for state that
only waits: arrival bits waiting for an earlier operation, a blocked source,
held stores, open lines and writes waiting for their B. A register that
would change in every cycle of such a wait is kept off the unit gates. The
idle counters and timeout flags of the open lines are therefore on the
free-running clock, and the CAM compare and the open-line match load only in
the cycle before a commit, in which they are read. The ready flags of the AR
queue load only while it holds a load.

Every enable is held at 1 by a flop on the free-running clock from the edge
after the synchronous reset rises to the edge after it falls, and the test
enable of every clock gate is scan_en. Every unit also checks in simulation,
group by group, that no register under its gate would take a new value in a
cycle in which the enable is 0. Registers that take an event from outside
their unit (the rr\_ boundary register, the credit counters, the CAM valid
bits and the hold queue's valid bits and wait vectors) are on the free-running
clock, so a gated unit never misses a retire or a credit. These groups take
one enable each, with their reset as a mask on the data, so that synthesis
gives each a register gate of its own on the free-running clock (CAM choice,
reservations and valid bits, credit counters, hold queue valid bits and
release choice, counter steps). Flags that a unit would only clear (the
unpack operation register's valid and bank, the combiner's write and load
valids and the egress issue count) are on the free-running clock too, so
that no unit edge is spent on clearing them. The window's copy of the
operation fields is also on the free-running clock, because the first flit
after an idle period lands while the window clock is still off. The flit
buffer is on the unpack clock, whose enable includes the link valid and so
opens in the cycle of the flit. A flop on the free-running clock registers
that a flit waits with no lane to move, and while it is set the request
drops until a flit arrives or the operation register drains. The selects in
front of the combiner's input and output registers hold their value in a
cycle that loads nothing, so that the 512-bit muxes do not switch on an
operation that passes by.

Register gates take each pipeline stage's input valid and each storage
entry's write strobe (hold queue, CAM, write tracker, open lines and bitmap
rows). Synthesis infers them from plain register enables. A macro is enabled
only in a cycle in which it is read or written. Unit gates alone leave over
half of the clock power running at quarter load, which is why the register
gates are needed.

The two levels stay in series as the RTL writes them. The tree stage splits
each register gate into copies that share its clock, enable and test enable,
one for each group of at most 24 nearby registers whose origins span at most
45 um (ICGx5 above 8 registers). It then splits each unit gate into ICGx5
copies over what the unit gate clocks: one beside the clock pin of each SRAM,
and one for each group of at most 10 nearby register gates and ungated
registers within the same span. The tree is built to the unit gates' copies
and to the sinks on the free-running clock only. An idle unit therefore stops
every cell below its copies. At idle the trunk, the unit gate copies' clock
pins, the register gates on the free-running clock with their balance
buffers, the free-running registers and the control tree still toggle.

A unit enable is launched at registers two gates below the leaves, about
305 to 325 ps into the tree at the slow corner, and passes four or five logic
gates. It is captured at the unit gates' copies, which the clock reaches 88
to 118 ps earlier. The enable net reaches every copy of its unit (13 unpack,
98 window, 139 commit and 128 egress copies) and is buffered by repair after
the tree. At the tree stage of trial t14 the commit enable, from the read
valid register, is the slowest: it misses by 9.4 ps after design repair and
keeps 34.9 ps after setup repair, while the window, egress and unpack enables
keep 82.5, 158.4 and 463.1 ps. A register gate's enable starts in the same
way and ends at a copy that the clock reaches one unit gate later, and these
enables are the block's critical paths at the tree stage. After design
repair 125 of them miss, by up to 159.6 ps, and setup repair closes them at
its own margin of 10 ps (design review, section 5).

An earlier build folded the unit enables into the register gates and hung
every register gate on the tree (runs/scan_and_tree.rst). That put the tree
above 1,500 gate copies in motion at idle, and idle and quarter-load power
came out at 23.1% and 50.3% of full load (run route-r1), so the fold was
removed.

10 Clock Tree
=============

The core tree runs from the clock mux (rrwc_clkmux, where test_mode selects
test_clk) beside the west clock pin to a centre near the middle of the block,
and from there through two branch levels to leaf buffers. The flow builds it
level by level: leaf buffers over groups of at most 8 gate copies or 24
free-running registers whose origins span at most 30 um, branch buffers over
groups of 5 leaves, quadrant buffers over groups of 4 branches, and the
centre. Each leaf and branch buffer stands at the centre of its group, and
each quadrant buffer halfway between its group's centre and the block's
centre. The centre is four BUFx24 side by side, each driving about a quarter
of the quadrant buffers, because one buffer's net to all of them was routed
with branches that put 20 ps between two quadrants at the fast corner (run
r8). A BUFx16f drives from the root mux, and a second one stands halfway
along the 100 um to the centre. The sinks are the unit gates' copies, the
register gates outside the units and the registers on the free-running
clock. Every gate drives its own sinks with no buffer. The clock gates, the
root muxes and the tree's buffers are SLVT. Every clock
net is typed as a clock net, so that the estimate gives it M5's wire
resistance (19 ohm/um) in place of the platform's default of 51 ohm/um.

Most registers sit two gates below the tree's leaves. Registers on the
free-running clock sit two gates higher, and register gates outside the units
and ungated registers inside them one gate higher. Each such group on one net
gets a BUFx6f in front of it and then BUFx2 delay cells ahead of that until
the mean latency of its registers at the slow corner is within 10 ps of that
of the registers two gates down. An SRAM's copy is delayed until it leads
the registers by 30 ps, with its buffers beside the copy. Last, every leaf
and every register gate copy whose earliest register is more than 58 ps
before the latest register of the block gets BUFx2 delay cells at its input,
as far as its own latest register allows. The control tree is delayed at its
root, with SLVT buffers, to match the core tree's mean latency.

Table 10a gives the insertion budget of the core tree at the slow corner on
placement parasitics, against the clock path of the latest register in the
tree-stage trial m2t20 (a hold queue mask register), whose settings the flow
keeps.

.. table:: Table 10a. Core tree insertion budget and trial, slow corner

   ======================================================  ==========  ==============
   Level                                                   Budget      Trial m2t20
   ======================================================  ==========  ==============
   Pin, root mux and root buffer                           30 ps       26 ps
   Root run to the centre (one repeater)                   65 ps       65 ps
   Centre, quadrant and branch levels                      130 ps      131 ps
   Leaf buffer                                             25 ps       21 ps
   Unit gate copy (ICGx5, at most 10 sinks)                40 ps       38 ps
   Register gate copy (ICGx5, at most 24 registers)        40 ps       42 ps
   Total, latest sink                                      330 ps      323 ps
   ======================================================  ==========  ==============

The tree stage aims at, on placement parasitics: the latest core sink at most
330 ps at the slow corner, skew at most 70 ps at every corner, and every
register clock pin at most 55 ps of slew at the typical corner. The earlier
estimate put the tree 13 to 27 ps later than routing, mostly because three
nets of the root run were estimated at the signal wire resistance
(runs/clock_drift_r8.rst). With the estimate corrected, the tree of the
run r12 read 317.7 ps latest and 71.2 ps of skew at the tree stage,
319.1 ps and 74.0 ps at global route, and 306.8 ps and 68.5 ps routed and
extracted, at the slow corner.

11 Scan
=======

Every flop is a scan flop (SDFH). SDFH has only a QN output, so each flop
inverts the data that it shifts, and a chain's output equals its input
inverted once for each flop. Table 11 gives the 16 chains, which are stitched
by placement and reordered by clock net after the clock trees.

.. table:: Table 11. Scan chains

   ========  ============  ==========================================  ============================
   Chains    Tree          Clock in shift                              Flops
   ========  ============  ==========================================  ============================
   0 to 14   core tree     test_clk through the core clock mux         about 1,530 each
   15        control tree  test_clk through the control clock mux      the control domain's
   ========  ============  ==========================================  ============================

No chain crosses between the trees, and no chain ends on a synchronizer's
first stage. The flop count per core chain follows from the 23,076 flops of
the netlist with the unit enables formed in the cycle (tree stage of trial
t14), of which 64 are in the control domain. The scan_in and scan_out ports
are present in the RTL and are joined to the chains by the stitching. Every
clock gate copy takes scan_en on its test enable, so shift reaches the flops
below two gate levels.

Functional and shift modes are the only modes. test_mode may change only
while both clocks are stopped or both resets are held, because the root muxes
are AO22 cells and a change with a clock running can put a runt pulse into
the whole tree. Shift leaves every flop at scan data, the enable reset flop
and the credit counters included, so both resets must be applied at their
minimum length after shift and before traffic. A capture cycle (test_mode at
1, scan_en at 0) runs the functional gating on test_clk, but capture is not a
supported mode and is not timed as one.

The stitching orders each tree's flops along horizontal bands 4.32 um tall,
alternating direction from band to band, after global placement. The 16
chains then run about 36,000 um from flop to flop in all (run place-scanfix).
An earlier stitch took each placement row as a band, so that about 8,000
links crossed over 60 um of the block, and global routing overflowed by
617,868 (run grt-probe-fold). With the bands, the first global route had no
overflow at 21% use (run grt-probe-scanfix).

After the clock trees are built, each chain is reordered so that its flops on
one clock net follow each other, with the clock nets taken along the same
bands by the centre of their flops. A chain keeps its flops, its length and
its ports, and a synchronizer's stages stay together. A scan hop has no data
cell, so a hop whose capture flop is clocked later than its launch flop by
more than the clock-to-output time misses hold. Ordered by place alone, 4,730
scan inputs missed hold at the fast corner on the tree of trial m2t20 (worst
-40.3 ps); reordered, only the 3,035 hops between clock nets see skew (run
cts-m3). The reorder takes the chains from 40,000 to 84,000 um from flop to
flop, and global routing still had no overflow (run grt-m3).

12 Floorplan
============

12.1 Outline
------------

The outline is 200.88 um wide and 266.76 um tall (4:3, taller than wide), so
the west and east edges carry the buses. The core is 196.56 x 262.44 um
(51,585 um2), inset 2.16 um, which is a whole number of sites, rows and M4
tracks. The ten macros of 16.72 x 84 um take 14,045 um2 of it.

The outline is fixed at RTL freeze (README) from the frozen netlist. After
scan replacement, with the macros and tap cells, the netlist takes 27,706 um2
at the floorplan (run place-scanfix). At 54% utilization that needs
51,307 um2 of core, which at 4:3 is 196.2 x 261.6 um; rounding up to whole
sites, rows and tracks gives the core above, at 53.7%. The write tracker's
line addresses, added after freeze, take the current netlist to 29,876 um2
at the floorplan, 58% of the core (run r11).

12.2 Macros
-----------

Bank 0 is a row of five macros along the north edge, and bank 1 is a row along
the south edge. The rows span about x = 25 to 150 um, so neither bus edge is
blocked. From west to east each row holds lanes 0, 1, 2, 3 and the header
macro. The fakeram_256x128 has its pins on one long edge, the west edge in R0.
Lanes 0 and 1, and lanes 2 and 3, face each other across a shared pin channel,
and the header macro faces east. Bank 0 is the mirrored row (MX, or R180
where the pins face east), and each lane's two macros stand at one x
position. Table 12 gives the orientations as flow/floorplan.tcl places them
and the floorplan check requires them.

.. table:: Table 12. Macro orientations

   ========  ==========  ===============  ===============
   Macro     Pins face   Bank 0 (north)   Bank 1 (south)
   ========  ==========  ===============  ===============
   lane 0    east        R180             MY
   lane 1    west        MX               R0
   lane 2    east        R180             MY
   lane 3    west        MX               R0
   header    east        R180             MY
   ========  ==========  ===============  ===============

Each pin channel is 20.7 um wide and holds the bank mux and the hold
buffers that the macro inputs need (about 50 ps each).

12.3 Regions
------------

Table 13 gives the placement regions.

.. table:: Table 13. Regions

   =============  =============================  ============================================================
   Region         Extent                         Contents
   =============  =============================  ============================================================
   West strip     x = 0 to 25 um                 unpacker
   Middle band    between the macro rows         bitmap, load flags, scheduler, read register, CAM, combiner
   East strip     x = 150 to 201 um              write tracker, hold queue, AR queue, egress
   Pin channels   lanes 0 and 1, lanes 2 and 3   bank mux, macro hold buffers
   =============  =============================  ============================================================

The write tracker, hold queue and AR queue sit in the east strip, because the
middle band would otherwise pass 70% after the tree and repair.

12.4 Pins
---------

Table 14 gives the pin edges and layers. South pins sit in the gaps beside the
bank 1 row.

.. table:: Table 14. Pins

   ================  =============================================================  =====  ========
   Edge              Ports                                                          Pins   Layers
   ================  =============================================================  =====  ========
   West              lnk\_, rr\_, core_rst_n, and the three clocks at mid-height    525    M4, M6
   East              m_axi\_                                                        727    M4, M6
   South, east end   s_axil\_, ctrl_rst_n                                           107    M5
   South, west end   scan_en, scan_in, scan_out, test_mode                          34     M5
   ================  =============================================================  =====  ========

The east pins span y = 20 to 246 um, about one pin every 0.62 um on each of
the two layers. The densest group is the AXI4-Lite slave in the 21 um window
at x = 176 to 197 um. Signals route on M1 to M7.

13 Power
========

13.1 Grid and Drop Budget
-------------------------

Table 15 gives the use of each layer in the power grid.

.. table:: Table 15. Power grid

   ========  ===================================================================
   Layers    Use
   ========  ===================================================================
   M1, M2    standard-cell rails
   M5, M6    straps, with M5 joining the macro supply pins over each macro
   M7        straps
   M8, M9    dense mesh with stacked vias under the bump array
   ========  ===================================================================

Bumps are 50 um apart and alternate VDD and VSS in a checkerboard, so bumps of
one rail are 71 um apart. This is the harder reading of the bump pitch. Each
bump is a set of source points on the M9 straps under its 16 um pad.

The limit of 3% static drop per rail at 1.25 times full-load power is a limit
of 2.4% at the workload's own power, because static drop is linear in current.
With a full-load estimate of about 1.9 W/mm2, the 2.4% is shared out between
the layers and checked at the first full pass.

13.2 Workloads and Macro Power
------------------------------

Full load is the workload run, a sustained stream of 64-byte stores with every
source out of order, random data and both banks busy. Idle is the link up with
no traffic. Quarter load is a quarter of the full-load operation rate with the
same mix. Idle and quarter-load power are measured on the final netlist with
the testbench's activity. The SLVT share counts SLVT instances over all
standard-cell instances, with fill, tap and decap excluded.

The SRAM model has no power data. Each macro is therefore modeled at 4 mW at
one access per cycle, scaled by its measured enable rate. At the planned rate
of 0.8 at full load this is about 32 mW for the ten macros, and at 0.2 at
quarter load about 8 mW.

13.3 Estimates
--------------

These figures rest on the typical-only SRAM model and are estimates:

* the macro power and every total that includes it (full-load, idle and
  quarter-load power),
* every static IR drop figure, since the drop is computed from that power,
* the timing of paths to and from the macros at SS and FF, which use the
  typical view with a 10% derate.

14 Sizing and Derivations
=========================

14.1 CAM Depth
--------------

Size is the instance count of the synthesized netlist, macros included. The
CAM depth moves the size most. Fewer entries stall reads sooner but do not
change the write rate.

CAM_DEPTH is 24, set by the first synthesis. Table 16 gives the three depths
that were synthesized. The first plan estimated about 50,000 instances. Depth
24 comes nearest that estimate, but every depth is about 50% above it, and one
CAM entry costs only about 120 instances. The planned size is therefore
corrected to the first synthesis count at depth 24, about 74,000 instances
with the macros (75,105 at the first synthesis, 73,750 in run n1). The
write tracker's line addresses (section 4.2), added later, bring the current
netlist to 84,421 instances with 27,193 flops (run r12).

.. table:: Table 16. Size against CAM_DEPTH at the first synthesis

   =========  =========  ======
   CAM_DEPTH  Instances  Flops
   =========  =========  ======
   24         75,105     22,599
   32         75,765     23,016
   36         76,568     23,234
   =========  =========  ======

Table 16a breaks the size down by unit. It comes from a synthesis that keeps
the hierarchy (run synth-units, runs/synth-size.rst), which adds up to 3.9%
more instances than the flat netlist, because no logic is shared across unit
boundaries.

.. table:: Table 16a. Size by unit, hierarchy kept (run synth-units)

   ===========================================  =========  ======  ===========
   Unit                                         Instances  Flops   Area (um2)
   ===========================================  =========  ======  ===========
   Unpacker                                     10,570     2,701   1,546.9
   Window with the ten SRAM wrappers            15,108     3,299   15,684.2
   Scheduler                                    5,747      498     673.6
   Commit, CAM and hold queue                   15,628     6,892   2,939.2
   Combiner                                     6,701      2,564   1,192.1
   Egress, write tracker and AR queue           20,633     6,717   3,357.6
   Counters                                     1,911      378     260.5
   Control                                      256        62      34.5
   Clock gates, muxes, synchronizers and top    71         15      9.0
   Total                                        76,625     23,126  25,697.4
   ===========================================  =========  ======  ===========

The flat netlist at depth 24 has 73,750 synthesized instances and 23,078
flops (run n1). The first estimate was low because the plan counted about 14,000
flops and the storage that the design needs in flops is larger. The largest
groups are the egress queue, which holds eight lines with their addresses and
masks counting the output registers (4,326 flops in the queue alone), the data of the eight hold-queue entries (4,096),
the four-flit unpacker buffer (2,048), the three open lines (1,536), the CAM
lines and the bank write registers, and five 512-bit data registers along the
pipeline. Every unit and macro is at full size. No logic was removed and none
was added to reach a size.

14.2 Link and Port Rates
------------------------

A flit holds four 128-bit lanes. A store takes five lanes, one header and four
payload, which is 1.25 flits, so the link carries at most 0.8 stores per
cycle. A 400G port of 64-byte writes needs 400 Gb/s / 512 b = 781 M writes per
second, which at 1.06 GHz is 0.74 writes per cycle. The window's sustained 0.8
operations per cycle covers both.

14.3 Write Tracker
------------------

The testbench's fabric returns B responses 20 to 150 cycles after the AW
handshake. A tracker credit is taken at the pick, six cycles before the
earliest AW handshake, and is returned after the B response. It is therefore
out for up to about 160 cycles. At 0.8 writes per cycle this needs 0.8 x 160 =
128 entries. With a longer round trip the sustained write rate is 128 divided
by the round trip in cycles.

14.4 Hold Queue
---------------

A store takes a hold-queue entry at the pick in cycle 4 and returns it at
commit in cycle 7 if it is not held. The return reaches the count at the end
of cycle 8, so the entry can be taken again by a pick in cycle 9, and a stream
of one store per cycle keeps five entries in flight. The other three entries
let up to three stores be held without slowing the stream, and a held store
keeps no write credit, so three held stores leave five entries and all eight
write credits to the other sources. Beyond three, stores are picked at a
lower rate, and none is lost because the entry is taken at the pick. With
eight stores held, stores of every source wait for an entry, while a load of
a source with no held store takes none and is still picked.

14.5 Egress Queue
-----------------

A write credit is taken at the pick in cycle 4. Its line leaves the combiner
in cycle 8 and loads the output registers in cycle 9, and with the fabric
ready its AW and W handshakes complete in cycle 10. The registered return
reaches the scheduler's credit count in cycle 11, so the pick in cycle 12 is
the first that can use the credit again. The credit is out for eight cycles
(4 to 11), and EGRESS_DEPTH = 8 sustains one line per cycle with the fabric
ready in every cycle. When the fabric holds AW or W back, the queue fills and the scheduler
stops picking operations that need a write credit, so no line is lost.

14.6 AR Queue
-------------

A load takes an AR-queue credit at the pick in cycle 4 and enters the queue at
the end of cycle 9. Its registered ready test is set at the end of cycle 10,
m_axi_arvalid rises at the end of cycle 11, and with arready high the
handshake completes in cycle 12. The registered return reaches the count in
cycle 13, so the credit is out for ten cycles (4 to 13). Four entries
therefore carry 0.4 loads per cycle, against 0.25 in the peak mix of one load
in four operations. The head test adds one cycle between heads, which allows
0.5 loads per cycle. peak_ops_per_kcycle is measured with the testbench fabric
of section 14.3, with store and load lines drawn at random.

These cycles count a load as Table 4 counts a store. A load needs no second
flit, so after idle m_axi_arvalid rises 10 core_clk edges after the edge that
takes the load's flit when its header is in lane 0, and 11 edges when NOP
lanes come before it.

14.7 Macro Enable Rate
----------------------

Each store writes and then reads the five macros of its bank. At 0.8 stores
per cycle spread evenly over the two banks, each macro sees 0.4 writes and 0.4
reads per cycle, an enable rate of 0.8. A quarter of that rate gives 0.2,
within the limit of 0.3. At idle no macro is enabled. Loads touch only the
header macros.

14.8 Port Budgets
-----------------

Port budgets count from the mean clock arrival at the registers. Every port is
registered at the boundary. An input reaches nothing but flops in its own
cycle, and lnk_valid and the AXI4 ready inputs reach only the valid flops,
pointers and register enables of their own interface. Table 17 gives
what each budget leaves inside the block after the outside delay and the setup
uncertainty of 28 ps.

.. table:: Table 17. Port budgets

   ========  ========  =======  ===========  =========================  ==============
   Ports     Clock     Period   Input delay  Output delay               Left in block
   ========  ========  =======  ===========  =========================  ==============
   lnk\_     core_clk  943 ps   400 ps       400 ps (lnk_ready)         515 ps
   rr\_      core_clk  943 ps   450 ps       none                       465 ps
   m_axi\_   core_clk  943 ps   470 ps       470 ps                     445 ps
   s_axil\_  ctrl_clk  1886 ps  900 ps       900 ps                     958 ps
   scan\_    test_clk  10 ns    4 ns         4 ns                       about 6 ns
   ========  ========  =======  ===========  =========================  ==============

The placed design at SS with scan flops, clock gates, OCV and uncertainty must
reach within 5% of the period (47 ps) of closure before routing.

15 Known Limitations
====================

The workload figure of 800 operations per 1000 cycles is measured with each
source's operations displaced from sequence order by a geometric spray, with a
mean displacement of about 1.6 and a cap of 15. When the displacement is drawn
uniformly from 0 to 15, arrivals 16 or more ahead of an undrained base are
frequent, and the ingress stall that they cause (section 3.2) lowers the
figure to about 680. This follows from the 16-slot window, which the sender's
reorder guarantee sets, and it is not fixed.

