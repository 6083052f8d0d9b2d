==================
rrwc Design Review
==================

1 First Review
==============

The plan was reviewed before design work, from the requirements and the plan
alone. Concrete cases were worked through it step by step for ordinary
operation, for limits, errors and mode changes, and for budgets. Table 1 gives
the twelve findings. Each was fixed in the plan, which is now the
Specification, and each is covered by a testbench run or a script.

.. list-table:: Table 1. Findings of the first review
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Source A stores to line X and then loads X. The store is still in an
       open line, or it left the combiner one cycle before the load. The load
       finds no write to X pending, and its AR leaves beside the AW on
       channels that AXI4 does not order, so it can read the old bytes.
     - serious
     - A line enters the write tracker when it leaves the combiner. A load
       that hits an open line flushes it, and the AR-queue head issues only
       while no outstanding write matches it.
     - hazards run, with the flush in each cycle around the load
   * - 2
     - Commit comes three cycles after the pick. A store of source A is held
       while A's next load, or a store to another line, is already picked, and
       that operation overtakes the held store.
     - serious
     - The arrival bit clears and the base advances at commit. A held store
       cancels its source's younger picked operations and rewinds the pick
       pointer.
     - hazards run, with a held store followed at once by a load of its line
       and a store to another line
   * - 3
     - Sixteen outstanding writes sustain 0.8 writes per cycle only if B
       returns within 20 cycles. At a 100-cycle round trip the rate falls to
       about 0.15.
     - serious
     - Up to 128 outstanding writes, kept as a FIFO of line addresses. The
       testbench returns B after a random 20 to 150 cycles.
     - workload run, sustained_ops_per_kcycle
   * - 4
     - Room in the CAM, AR queue and hold queue is checked at the pick but
       taken three cycles later, and nothing after the pick can stall. Three
       loads picked back to back all see the one free CAM entry, and the
       third is lost. A released store collides with the operation arriving
       at the combiner.
     - serious
     - Every credit is taken at the pick. The hold queue has eight entries,
       and a released store enters the combiner in a bubble that the
       scheduler leaves.
     - hazards run, with the CAM, AR queue and hold queue each driven full
       from several sources
   * - 5
     - A slot written in cycle 3 and read in cycle 5 meets the write of the
       operation two behind it, which for an in-order source is in the same
       bank. A single-source stream at the link rate reaches 13 cycles of
       latency with no spare.
     - serious
     - The scheduler picks from the bits set in cycle 2 and reads one cycle
       after the write, an odd distance. The latency of a lone store is 9
       cycles.
     - latency run, store_latency_cycles and exactly 9 cycles from idle,
       and the peak run
   * - 6
     - A core reset alone in mid-traffic cuts a W beat whose AW was
       accepted, so the next store's data completes the old address. A late B
       or retire from before the reset then frees a new write or a reused
       ARID.
     - serious
     - core_rst_n is shared with the link-layer tile and the fabric's AXI4
       port, as AXI4 requires of both ends. Stray B responses and retires are
       dropped and counted.
     - resets run, with AW accepted and W pending, writes and reads
       outstanding, and an access in the first cycle after
   * - 7
     - A store is held by a pending load of X. Other sources keep polling X,
       and every retire finds a newer read, so the store is never released
       and its source stays blocked.
     - serious
     - The hold queue keeps the match vector taken when the store was held
       and releases the store once those entries have retired.
     - hazards run, with a flag store held behind polling loads from two
       other sources
   * - 8
     - A core reset clears the window bases while the senders keep their
       sequence numbers, so every later arrival is out of window. Writing a
       smaller WINDOW in mid-traffic drops operations that the sender has
       already sent, and the head slot never fills.
     - serious
     - The link layer restarts every source at sequence 0 after a core reset.
       An arrival within 16 of the base on a free slot is always stored, and
       beyond WINDOW it is only counted.
     - resets run, with WINDOW written from 16 to 4 in mid-traffic, then a
       core reset and an access right after it
   * - 9
     - With clock gates at unit level only, the unpack and window units stay
       clocked at quarter load and about half of the clock power remains.
       Quarter-load power reaches 42 to 53% of full load against 40%.
     - serious
     - Register gates near the leaves on each stage's input valid and each
       storage entry's write strobe, below the unit gates.
     - power script on the final netlist with the idle and quarter runs
   * - 10
     - An RVT clock tree of this size reaches about 380 ps of insertion
       against 350 ps, and clock pins in the south-west corner add about
       100 um of trunk.
     - serious
     - LVT clock cells, with SLVT on the trunk only if needed, and the clock
       pins at mid-height on the west edge.
     - clock script, insertion and skew per clock at each corner
   * - 11
     - Full load is about 1.9 W/mm2. With VDD and VSS bumps alternating on a
       50 um grid, bumps of one rail are 71 um apart, and the drop is
       estimated at about 3.1% at the workload's power against 2.4%.
     - serious
     - A dense M8 and M9 mesh with stacked vias, and the drop budgeted by
       layer. The checkerboard stays as the harder reading of the bump pitch.
     - IR run (signoff ir) at the first full pass, with the bumps as sources
   * - 12
     - The middle band between the macro rows would hold about 9,000 flops
       and pass 70% after the tree and repair. An outline sized from unscanned
       cells is about 3% small.
     - minor
     - The write tracker, hold queue and AR queue go to the east strip. The
       outline is set at RTL freeze from the netlist with scan flops:
       200.88 x 266.76 um (Specification, section 12.1).
     - placement density map at the first placement, and the floorplan script

Several cases were worked without finding a fault: the bandwidth arithmetic
(1.25 flits per store, 0.74 and 0.8 operations per cycle), sequence
wrap-around, duplicate arrivals, a control reset alone, counter reads over the
2:1 crossing, scan shift through the clock muxes and gates, the port budgets,
the macro enable rates (0.8 at full load, 0.2 at quarter load), the clock-gate
enable margin and the 2.4% drop figure.

2 Second Review
===============

Four further cases were found by reading the plan after the first review's
fixes. Table 2 gives them. Each is fixed in the Specification, and the RTL and
the testbench follow it.

.. list-table:: Table 2. Cases of the second review
   :header-rows: 1
   :widths: 4 34 8 28 12 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Disposition
     - Covered by
   * - 13
     - An arrival 16 or more ahead of its base is dropped. A source's base
       operation waits for a credit (a load with the CAM full) while the
       sender goes on in order. The operation 16 ahead lands on the base's
       own slot and is dropped although the sender kept its guarantee, and
       the source never fills that sequence number again.
     - serious
     - While the base slot is present, an arrival 16 to 127 ahead stalls
       ingress until it is within 16. It is dropped only when the base slot
       is empty, which the sender's guarantee rules out.
     - fixed in the Specification. The RTL and testbench follow it.
     - merge_order run, with sequence base+16 sent while the base operation
       waits behind a held store or a full CAM, at every source
   * - 14
     - The AR-queue head waits while its hash counter is nonzero. Other
       sources keep writing lines whose 6-bit hash equals that of the load's
       line, so the counter never reaches zero. The load starves, and the
       in-order AR queue stops every read behind it.
     - serious
     - Each AR-queue entry keeps an ahead count of the tracker entries older
       than it, decremented at every pop. The head issues when no tracker
       entry holds its line or its ahead count is zero.
     - fixed in the Specification. The RTL and testbench follow it.
     - backpressure run, with a load behind a steady stream of writes to
       other lines of the same hash, and more than 64 writes of one hash
       outstanding
   * - 15
     - Program order within a source is promised, but the combiner keeps a
       partial store to line A open while a later full-mask store of the same
       source to line B leaves at once. B reaches AXI4 before A, and a
       consumer that sees B can still read the old A.
     - serious
     - The promise covers one line. Stores of one source to one line are
       applied in sequence order, and a load sees its source's earlier
       stores to its line. To order a store to B after A, software loads A
       and waits for its data first.
     - fixed in the Specification. The RTL and testbench follow it.
     - merge_order run
   * - 16
     - A timed-out line waits for room, but every pick takes a write credit.
       Under a steady stream from other sources that uses each returned
       credit, the timed-out line never gets room and its store is never
       written.
     - serious
     - A timed-out line takes the next returned write credit ahead of the
       scheduler, which picks nothing that needs one meanwhile, and it leaves
       in a bubble. Its wait is bounded by one credit return plus the
       pipeline depth.
     - fixed in the Specification. The RTL and testbench follow it.
     - backpressure run, with slow B responses, a steady store stream and
       one partial line

3 Testbench Runs
================

The testbench has eleven runs, listed in Table 3. Each is self-checking
against the reference model and ends with its own checks of the counters.

.. table:: Table 3. Testbench runs

   ============  ====================================================================
   Run           Checks
   ============  ====================================================================
   workload      sustained_ops_per_kcycle with every source sprayed out of order
   peak          peak_ops_per_kcycle with one source in order, stores and loads
   latency       store_latency_cycles at the link rate and exactly 9 from idle
   quarter       a quarter of the workload rate, for power activity
   idle          no request issued and lnk_ready high with the link idle
   merge_order   merging, timeouts, forced flushes, arrival classes, ingress stall
   hazards       holds, cancels, full CAM, AR and hold queues, retire at commit
   resets        each reset alone and both together in mid-traffic
   registers     access rules, ranges, STATUS fields and counters
   backpressure  AXI4 stalls, slow B responses, hash collisions and prompt reads
   test_clock    test_mode at 1 with only test_clk toggling, both domains working
   ============  ====================================================================

The retire-at-commit case of the protocol models is in the hazards run, as a
sweep of the retire from three cycles before to three cycles after the store's
commit. The default-draw mutant and the coverage results below come from the
test command of the README (``make ci``, which runs ``signoff run --only
lock,design,bench,mutants,coverage``) on a clean checkout of the commit of the
timing-closure change, which sets CAM_DEPTH to 24. The draw of ``--seed 2``
was run once, on the bench of the mutant tests and the RTL before that change.
Table 4 gives the results.

.. table:: Table 4. Mutant and coverage results

   ==========================  ==================  ==============  ================
   Measure                     Default draw        Seed 2          Required
   ==========================  ==================  ==============  ================
   Mutants caught, all         29 of 30            27 of 30        26 of 30
   Mutants caught, control     18 of 20            17 of 20        14 of 20
   Lines covered               897 of 897          not run         90%
   Branches covered            375 of 375          not run         90%
   ==========================  ==================  ==============  ================

The mutants that survive are unit clock enables held on, one clock gate's
test enable, and macro accesses or load-flag writes whose data no port shows.

4 Review of the Clock Plan
==========================

The clock plan of sections 8 to 10 of the Specification changed when the fold
of the unit enables into the register gates was removed. The changed plan was
reviewed from the requirements and the plan alone, with delays from the kit's
Liberty tables and the platform's wire RC. Table 5 gives the findings with
their state at run r5, the routed block of the changed plan.
Cases that passed are listed after the table.

.. list-table:: Table 5. Findings of the clock plan review
   :header-rows: 1
   :widths: 4 34 8 28 12 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Disposition
     - Covered by
   * - 17
     - Quarter load. The unit enables follow unit occupancy, not work in the
       cycle, so at a quarter of the operation rate the window, commit and
       egress gates are open in nearly every cycle (91% to 97% of edges in
       run power-r1). Every register gate copy's clock pin and the ungated
       registers of the units are then clocked in every cycle, and the
       standard-cell power cannot fall to 40% of full load by moving the
       gates alone.
     - serious
     - Fewer and larger register gate copies (24 registers), one register
       gate per window bitmap row (1,024 flops that were clocked in every
       enabled cycle), and unit enables derived from work in the cycle.
     - all three built; the unit enables from work in the cycle joined the
       main line for release 1.1 as an RTL change after freeze, with the
       tree-stage record of trial e2 (quarter load 41.8%, idle 10.0%) as
       its reason (runs/unit_enables.rst); figures of the main line in
       runs/release_1_1.rst
     - power_modes own check; the unit clock checks of every unit in every
       testbench run
   * - 18
     - Insertion. The budget's gate delays are short: an ICGx8DC driving 16
       ICGx4 clock pins over 80 um takes about 59 ps and an ICGx4 driving 16
       flops about 46 ps, and the leaf level had no row. The latest sink
       comes out near 345 ps on placement, and routing adds 10 to 30 ps.
     - serious
     - At most 12 sinks per unit gate copy, budget with measured gate
       delays, aim at 310 ps on placement.
     - unit copies limited to 10 sinks, budget rewritten against trial x4
       (Specification, section 10); run r5 reaches 400.7 ps latest, run r6
       (gate copies limited to a 45 um span) 360.4 ps, run r7 (clock-cell
       swaps of the ECO stage for hold) 377.6 ps, the release run r8 the
       same; trial ECO stage s13 (hold at the launching registers, faster
       clock cells on the latest sinks, not in make) 352.9 ps, open
     - clock_tree own check, tree stage report
   * - 19
     - Clock slew is aimed at the register pins at the typical corner only.
       At the far ICGx4 clock pins the ICGx8DC's output slew is about 77 ps
       at the slow corner.
     - moderate
     - At most 12 sinks per copy; judge the slew at every pin of the tree.
     - unit copies limited to 10 sinks; on run r5, 5 register clock pins
       over 60 ps at TT (65.4 ps); with gate copies limited to a 45 um span
       the clocks check passes on run r6 (signoff-r6); gate clock pins were
       judged on placement only (11 over 55 ps at TT in trial x8), closed
       for register pins
     - clocks check of the sign-off command (register pins, typical corner)
   * - 20
     - An SRAM's gate copy drives its clock pin alone and sits two gate
       levels above the registers, so the SRAM is clocked about 68 ps early
       at the slow corner, which with the leaf spread exceeds the skew limit.
     - moderate
     - Balance buffers after each SRAM's copy until it leads the registers
       by 30 ps, which its write data's 50 ps hold time still needs.
     - built in the tree stage
     - clock_tree own check, hold at the fast corner
   * - 21
     - A register gate's enable loses the gate's clock lead (about 59 ps)
       and its 52 ps enable setup at the slow corner, about 86 ps in all, not
       40 ps.
     - moderate
     - Budget 86 ps; repair after the tree buffers the enable nets.
     - setup met at every enable after repair on run r5 (sign-off setup
       slack +15.1 ps at worst over both modes)
     - slack check of the sign-off command
   * - 22
     - Reset. A unit enable flop turns to 1 one edge after the synchronized
       reset, so gated registers reset one edge after the free-running
       ones, and the minimum reset length keeps one spare cycle, not two.
     - minor
     - Correct section 8.2 and test the reset at three cycles.
     - fixed in the Specification, section 8.2 (three cycles needed, four
       stated); tested at four cycles and at three with the first edge
       missed, idle and busy, and one cycle less is shown to leave a closed
       unit's window base
     - reset_length run of the testbench
   * - 23
     - The idle list leaves out the clock pins of the register gates on the
       free-running clock, their balance buffers and the control tree.
     - minor
     - List them and estimate idle power on the tree netlist.
     - fixed in the Specification, section 9
     - power_modes own check
   * - 24
     - The control tree is matched to the core tree's mean at the slow
       corner only, with LVT delay buffers that scale more than the core
       tree from slow to fast, so at the fast corner the control clock is
       about 43 ps early.
     - minor
     - Match with the same cell mix, and report the skew across the
       crossing at the fast corner.
     - fixed: the control tree's delay and root buffers are SLVT like the
       core tree's, and its mean is within 1 ps of the core's at SS and FF
       on run r5 (325.2 and 218.7 ps against 325.2 and 217.9 ps)
     - clocks check of the sign-off command (port and crossing skew)
   * - 25
     - The plan says clock wires are estimated on M5, but the platform's
       default clock wire RC is 51 ohm/um against 19 ohm/um on M5.
     - minor
     - State which applies: the flow sets the clock wire RC to M5's.
     - fixed in the Specification, section 10
     - tree stage log

The cases that passed were the unit enable setup at the slow corner (about
300 ps of slack with a buffered net to 90 copies), hold from free-running to
gated registers behind balance buffers at each corner, hold at the clock gate
enables, SRAM input and output hold at the fast corner, scan shift through
every gate with scan_en high, the SRAM enable rate at quarter load (20% of
cycles) and the control tree's insertion (about 340 ps against 420 ps).

5 Review of the Unit Enables and Clock Structure
================================================

For release 1.1 the unit enables are formed from the work in each cycle and
the tree stage was rebuilt (Specification, sections 9 and 10). A review with
no part in the change read the requirements and the changed plan and worked
concrete cases through it. It timed the unit enables on the tree-stage
database of trial t14 at the slow corner, in a session loaded as the back-end
stages load it, before and after the repairs that the flow runs after the
tree. Table 6 gives the worst setup slack at the enable pins of each unit
gate's copies. Arrivals are those of the worst path after design repair.

.. table:: Table 6. Unit enable setup slack, trial t14, slow corner (ps)

   ========  ======  ========  ========  ========  =========  =========
   Unit      Copies  Launch    Capture   Slack,    Slack,     Slack,
                     arrival   arrival   tree      design     setup
                                         only      repair     repair
   ========  ======  ========  ========  ========  =========  =========
   unpack    13      314.0     197.8     +272.3    +463.1     +463.1
   window    98      321.4     205.8     -1072.9   +82.5      +82.5
   commit    139     324.2     206.4     -1328.0   -9.4       +34.9
   egress    128     304.6     216.3     -818.7    +158.4     +158.4
   ========  ======  ========  ========  ========  =========  =========

Before repair each enable net is driven by one small gate (an INVx1 into all
139 commit copies), so the tree-only column shows only that repair is needed.
Table 7 gives the findings with their state.

.. list-table:: Table 7. Findings of the review of the unit enables and clock structure
   :header-rows: 1
   :widths: 4 34 8 28 12 14

   * - No.
     - Case
     - Severity
     - Fix
     - Disposition
     - Covered by
   * - 26
     - The enable figures of the Specification, section 9, did not hold on
       trial t14. The enables launch at 305 to 324 ps, are captured 88 to
       118 ps earlier and reach up to 139 copies. The slowest is the commit
       enable, which misses by 9.4 ps after design repair and closes at
       +34.9 ps only after setup repair. The repair laid four BUFx16f in
       series along its net to 139 copies.
     - moderate
     - Restate section 9 from these figures. Confirm the margin on the
       routed block.
     - section 9 restated; routed margin open until the release run
     - enable slack runs (runs/review_1_1/ena_slack.tcl and
       ena_repair_timing.tcl); sign-off slack check on the routed block
   * - 27
     - The register gate enables are the block's critical paths at the tree
       stage: 125 of the 152 endpoints that miss after design repair, by up
       to 159.6 ps. After setup repair the worst path (+10.0 ps, the repair
       margin) ends at a register gate enable.
     - minor
     - Say so in section 9.
     - section 9 restated
     - runs/review_1_1/ena_endpoints.tcl and ena_repair_timing.tcl
   * - 28
     - Reset with closed units. The enable reset flop is set at edge 3 and a
       closed unit resets at edge 4, with one spare cycle in the four-cycle
       minimum. The enables stay at 1 for one edge after reset falls, the
       edge at which lnk_ready rises, before any flit can arrive.
     - note
     - None needed.
     - plan holds
     - reset_length and resets runs of the testbench; reset_x own check on
       the final netlist, from unknown power-up state, with 200 idle cycles
       and 800 cycles of loads and stores after reset (11 control outputs
       known)
   * - 29
     - Entry to and exit from shift were not specified. A change of
       test_mode with a clock running can put a runt pulse into the tree
       through the AO22 root muxes, and shift leaves every flop at scan data.
     - moderate
     - State the sequence: clocks stopped or both resets held while
       test_mode changes, both resets after shift.
     - stated in section 11; not tested
     - nothing: the testbench holds test_mode and scan_en for a whole run
   * - 30
     - Shift through two gate levels. Every one of the 2,667 gate copies of
       trial t14 takes scan_en on its test enable. 19,669 flops sit under two
       gate levels, 3,167 under one and 240 under none. The netlist holds
       23,076 flops, where section 11 gave 23,085.
     - note
     - Update the flop count.
     - section 11 updated
     - scan_shift own check on the tree-stage netlist (16 chains, every
       chain passes); runs/review_1_1/clock_levels.py
   * - 31
     - Capture was not described. With test_mode at 1 and scan_en at 0 every
       gate follows its functional enable. The requirements name only the
       functional and shift modes.
     - note
     - Say that capture is neither supported nor timed.
     - stated in section 11
     - test_clock run of the testbench (functional gating on test_clk)
   * - 32
     - First operation after a gate opens: a flit, an operation, a retire, a
       credit or a B response while its unit is closed. The free-running
       storage takes each of them.
     - note
     - None needed.
     - plan holds
     - every testbench run, with the unit clock assertions; a monitor
       (runs/review_1_1/gate_monitor.sv) bound into a copy of the bench
       counted 970 flits, 1,320 operations, 921 retires, 3,328 credits and
       946 B responses that reached closed units, and 161 flits after at
       least 16 idle cycles
   * - 33
     - The insertion budget of section 10 had no trial figures for four of
       its levels.
     - minor
     - Fill them in.
     - filled from the adopted trial m2t20
     - tree-stage clock summary of trial m2t20 (runs/tree_release_1_1.rst)

The review's testbench run passed 17 of 17 items. Its scan shift and reset
runs used the tree-stage netlist of trial t14, written by
runs/review_1_1/write_netlist.tcl. Routed sign-off timing of release 1.1 and
hold at the enable pins were not part of it.
