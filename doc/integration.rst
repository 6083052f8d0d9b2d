================
rrwc Integration
================

1 Block in the Chip
===================

The accelerator carries sixteen rrwc blocks, one per 400G scale-up port. Each
is a flat hardened block of 200.88 x 266.76 um, placed between the port's
link-layer tile on its west edge and the fabric router across the tile on its
east edge. The AXI4-Lite master, the reset and clock sources and the scan
ports reach it on the south and west edges (Specification, section 12.4). The
outline was fixed at RTL freeze (Specification, section 12.1). Signals route
inside the block on M1 to M7, and M8 and M9 carry the power grid.

Figures in this document come from the routed block of run r12, the layout
of the design after release 1.1 (a clean clone of commit e6e2323 through the
finish stage, then the slew stage, the ECO stage, the views and the sign-off
at commit 3464fb0 on the same build, runs/signoff_r12.rst), unless a table
names another run.

2 Hand-off Views
================

``make views`` builds the views from the final database into
``$(FLOW)/views`` (default ``build/flow/views``), and ``make view-check``
compares them with the database and with flat timing of the netlist. Each
timing model and SPEF is written in an OpenROAD session of its own corner.
Table 1 lists the views.

.. table:: Table 1. Hand-off views

   ==================  =========================  ==================================================================
   View                File                       Content
   ==================  =========================  ==================================================================
   GDS                 6_final.gds                layout of the routed block, written by the finish stage
   LEF                 rrwc.lef                   outline, signal pins, VDD and VSS on every M8 and M9 strap,
                                                  obstructions over the whole outline on M1 to M7
   Liberty, late       rrwc_{slow,typical,fast}   timing model at SS, TT and FF with the clock tree latencies,
                       .lib                       VDD and VSS as supply pins, for setup (read with -max)
   Liberty, early      rrwc_{slow,typical,fast}   the same model with each clock-to-output arc taken from the
                       _early.lib                 earliest arrival, for hold (read with -min)
   Netlist             rrwc.v                     final netlist with scan chains and clock tree, no fill or tap
   Physical netlist    rrwc_physical.v            every cell including fill and tap, with supply connections
   SPEF                rrwc_{slow,typical,fast}   parasitics of the routed block; the platform has one set of
                       .spef                      extraction rules, so the three files are equal
   SDC                 rrwc_func.sdc,             constraints of each sign-off mode as read on the routed block
                       rrwc_shift.sdc
   ==================  =========================  ==================================================================

The timing models are written in the functional mode from the constraints
without port drivers, port loads and derates. They therefore carry no OCV, and
the top level must apply its own derates to the block's arcs. The flat timing
of the harness in ``make view-check`` times the interface paths with the
block's 5% OCV (10% on the SRAM); on run r12 it passed 159 of 159 items,
and that OCV cost those paths 17.4 to 31.4 ps of slack at SS, 13.4 to
22.8 ps at TT and 11.2 to 18.2 ps at FF. Each corner has a late and an early
model, since one Liberty arc can hold only one clock-to-output delay: the top
level reads the late model with ``read_liberty -max`` and the early one with
``read_liberty -min``. The input setup and hold checks are tables over the
data pin's transition from 5 to 320 ps, so the top's driver and wire are
taken into account. The clock pins are modelled with an ideal edge.

3 Clocks and Latency
====================

core_clk runs at 1.06 GHz and ctrl_clk at 530 MHz. ctrl_clk must be divided
from core_clk's source outside the block, synchronous to it with rising edges
aligned, because the block reads its counters over a synchronous 2:1 crossing
with no synchronizer. Any offset between the two pins is outside the block's
timing and must be covered by the chip's clock plan. test_clk runs at 100 MHz
and is used only for scan shift. Both functional clocks must run during
either reset.

The link-layer and router tiles balance their clock to the block's mean
latency at each corner, because the port budgets count from the mean arrival
at the block's registers. Table 2 gives the latencies of run r12 from the
clock pin. The earliest and latest sinks include the clock gates and are the
min and max clock tree paths of the Liberty models. The mean counts registers
and SRAM clock pins only, midway between early and late arrival.

.. table:: Table 2. Clock latency by corner (run r12)

   ========  ======  ==============  =========  ===========  ========  =======
   Clock     Corner  Earliest        Mean       Latest       Limit     Skew
   ========  ======  ==============  =========  ===========  ========  =======
   core_clk  SS      238.2 ps        276.4 ps   306.8 ps     350 ps    68.5 ps
   core_clk  TT      187.5 ps        219.5 ps   246.2 ps     350 ps    58.7 ps
   core_clk  FF      160.9 ps        189.9 ps   214.7 ps     350 ps    53.9 ps
   ctrl_clk  SS      256.1 ps        259.8 ps   263.1 ps     420 ps    7.1 ps
   ctrl_clk  TT      204.2 ps        206.9 ps   209.4 ps     420 ps    5.2 ps
   ctrl_clk  FF      176.8 ps        179.1 ps   181.2 ps     420 ps    4.4 ps
   ========  ======  ==============  =========  ===========  ========  =======

The core tree meets the insertion limit of 350 ps and the skew limit of
80 ps at every corner. The SRAM clock pins lead the registers by design
(Specification, section 10), and the earliest sinks are SRAMs or registers
within the arrival window. The control clock's mean is 16.7 ps earlier than
the core clock's at SS, 12.6 ps at TT and 10.8 ps at FF. The control tree's
delay cells match the two means at the tree stage (278.0 and 283.1 ps at
SS), and the control tree's root run, 260 um with five repeaters, routed
18.3 ps earlier than that estimate, against 6.7 ps for the core tree.

4 Port Budgets
==============

Every port is registered at the boundary, and an input reaches nothing but
flops and their enables in its own cycle. Table 3 gives the outside delays
that the block is closed against. Each counts from the mean clock arrival at
the block's registers of the clock named, which is the mean of Table 2 and not
the clock pin. Every input is closed with a BUFx2_ASAP7_75t_R driving it and
every output with the load given.

.. table:: Table 3. Port budgets

   =============  ===================  =========  ===========  ============  =======
   Ports          Edge                 Clock      Input delay  Output delay  Load
   =============  ===================  =========  ===========  ============  =======
   lnk\_          west                 core_clk   400 ps       400 ps        10 fF
   rr\_           west                 core_clk   450 ps       none          none
   m_axi\_        east                 core_clk   470 ps       470 ps        10 fF
   s_axil\_       south, east end      ctrl_clk   900 ps       900 ps        5 fF
   scan\_         south, west end      test_clk   4 ns         4 ns          5 fF
   =============  ===================  =========  ===========  ============  =======

The minimum input and output delay is 0 on every port. core_rst_n and
ctrl_rst_n are bounded to one period of their own clock into the reset
synchronizer and have no hold requirement.

5 Pin Map
=========

Table 4 gives the signal pins by edge as the LEF places them, each on a
track of its layer.

.. table:: Table 4. Pin map (run route-r1)

   ======  ==============================================  =====  ========  ====================
   Edge    Ports                                           Pins   Layers    Span
   ======  ==============================================  =====  ========  ====================
   West    lnk\_                                           514    M4, M6    y = 106.1 to 138.3 um
   West    core_clk, ctrl_clk, test_clk                    3      M4        y = 135.8 to 135.9 um
   West    rr\_, core_rst_n                                8      M4        y = 158.6 to 159.9 um
   East    m_axi\_                                         727    M4, M6    y = 20.1 to 246.0 um
   South   s_axil\_, ctrl_rst_n                            107    M5        x = 176.1 to 186.3 um
   South   scan_en, scan_in, scan_out, test_mode           34     M5        x = 4.0 to 23.0 um
   ======  ==============================================  =====  ========  ====================

The north edge carries no pins. The top level can route over the block only
on M8 and M9, between the supply straps.

6 Power and IR Drop
===================

6.1 Supply Pins and Bumps
-------------------------

VDD and VSS are pins on every strap of the block's M8 and M9 mesh. The
straps are 1.6 um wide, and VDD and VSS alternate every 4 um on both layers,
M8 running east to west and M9 north to south. The LEF lists 33 M8 and 24 M9 rectangles for VDD
and 33 M8 and 25 M9 rectangles for VSS.

The drop analysis assumes bumps on a 50 um grid centred on the block, VDD
and VSS alternating in a checkerboard with VDD at the centre. Each bump feeds
the M9 straps of its rail under its 16 um pad. Table 5 gives the feed points
that follow for this outline. A chip whose bump grid lands elsewhere over the
block must repeat the analysis.

.. table:: Table 5. Assumed bump centres

   ====  =====  ====================================================================
   Rail  Bumps  Centres (x, y in um)
   ====  =====  ====================================================================
   VDD   13     (0.4, 33.4) (0.4, 133.4) (0.4, 233.4) (50.4, 83.4) (50.4, 183.4)
                (100.4, 33.4) (100.4, 133.4) (100.4, 233.4) (150.4, 83.4)
                (150.4, 183.4) (200.4, 33.4) (200.4, 133.4) (200.4, 233.4)
   VSS   12     the remaining points of the grid on the die (x = 0.4 to 200.4 um,
                y = 33.4 to 233.4 um)
   ====  =====  ====================================================================

6.2 Drop Budget
---------------

In a hierarchy the drops of the levels add. The block's share is the
specification's 3% per rail at 1.25 times full-load power, counted from the
bump feed points on M9 to the cell pins. The package, the bumps and any chip
grid above M9 must fit in the chip's remaining budget. Table 6 gives the
static drop, solved at full load and scaled by 1.25, since static drop is
linear in current. It rests on the SRAM power model of section 6.3, so it is
an estimate.

.. table:: Table 6. Static IR drop at full load (run r12, estimate)

   ====  ==================  ===================  =====  ================================
   Rail  At 1.0 x full load  At 1.25 x full load  Limit  Worst cell
   ====  ==================  ===================  =====  ================================
   VDD   10.37 mV (1.48%)    12.96 mV (1.85%)     3.0%   core_tree_0_22 at 59.8, 228.7 um
   VSS   9.24 mV (1.32%)     11.55 mV (1.65%)     3.0%   hold24497 at 114.4, 254.3 um
   ====  ==================  ===================  =====  ================================

The worst VDD drop lies beside a branch buffer of the core tree in the
north-west quarter, and the worst VSS drop at a hold buffer near the north
edge, both between bumps of the rail. ``python3 scripts/workload_table.py``
draws the map of the VDD drop from the analysis's pin voltages. Idle and
quarter load are not analysed for drop.

6.3 Power by Workload
---------------------

The workloads are those of the Specification, section 13.2, run by the
testbench on the final netlist, with power from the extracted parasitics at
the typical corner. Table 7 gives the standard-cell power by group.

.. table:: Table 7. Standard-cell power by workload (run r12)

   ============  ======  =============  ================  ========  ========  ============  =====
   Workload      Cycles  Sequential mW  Combinational mW  Clock mW  Cells mW  Of full load  Limit
   ============  ======  =============  ================  ========  ========  ============  =====
   Full load     13460   15.40          15.90             12.30     43.60     100.0%
   Quarter load  8484    4.32           4.77              7.89      17.00     39.0%         40%
   Idle          3512    0.20           0.11              3.94      4.26      9.8%          15%
   ============  ======  =============  ================  ========  ========  ============  =====

The SRAM model has no power data, so each macro is taken as 4 mW at one
access per cycle, scaled by its enable rate in the run. Every bank 0 macro was
enabled in 77.6% of the full-load cycles and 19.4% of the quarter-load
cycles, and every bank 1 macro in 77.3% and 19.0%. No macro was enabled at
idle. Table 8 gives the totals.

.. table:: Table 8. Power by workload (run r12, estimate)

   ============  ========  ==================  ===================  ============
   Workload      Cells mW  SRAM mW (estimate)  Total mW (estimate)  Of full load
   ============  ========  ==================  ===================  ============
   Full load     43.60     30.97               74.57                100.0%
   Quarter load  17.00     7.67                24.67                33.1%
   Idle          4.26      0.00                4.26                 5.7%
   ============  ========  ==================  ===================  ============

Idle and quarter-load standard-cell power meet the specification's 15% and
40% of full load. The full load includes the switching of the 8,678 hold
buffers of the block (runs/signoff_r12.rst).

7 Resets and Test
=================

7.1 Resets
----------

core_rst_n must be shared with the link-layer tile and the fabric's AXI4 port,
as AXI4 requires of both ends of an interface, and ctrl_rst_n with the
AXI4-Lite master. Both are active low and may be asserted asynchronously,
since each is synchronized inside the block. Table 9 gives the minimum
lengths.

.. table:: Table 9. Reset lengths

   ==========  ============================  ===========================================
   Reset       Minimum low                   Shared with
   ==========  ============================  ===========================================
   core_rst_n  4 core_clk cycles (3.77 ns)   link-layer tile, fabric AXI4 port
   ctrl_rst_n  4 ctrl_clk cycles (7.54 ns)   AXI4-Lite master
   ==========  ============================  ===========================================

A single signal that drives both resets must stay low for 4 ctrl_clk cycles.
Both clocks must run during either reset, with test_mode and scan_en at 0.
After a core reset the link layer must restart every source at sequence 0.
The unit that drives rr_valid and rr_id must drop its pending retires on a
core reset, because a retire from before the reset could free an ARID that is
in use again. The port behaviour during and after each reset is given in the
Interface document, section 9.

7.2 Scan
--------

The block has 16 scan chains of SDFH flops, chain i from scan_in[i] to
scan_out[i]. Table 10 gives their lengths as traced on the final netlist of
run r12. SDFH has only a QN output, so a chain's output is its input
inverted once for each flop.

.. table:: Table 10. Scan chains (run r12)

   ==============================  ============  =======  ==================
   Chains                          Tree          Flops    Output
   ==============================  ============  =======  ==================
   0, 2, 5, 7, 10, 12              core          1,808    upright
   1, 3, 4, 6, 8, 9, 11, 13, 14    core          1,809    inverted
   15                              control       64       upright
   ==============================  ============  =======  ==================

In test, test_mode is held at 1, which selects test_clk at the roots of both
clock trees. scan_en is 1 during shift and also opens every clock gate. A
capture cycle takes scan_en to 0 with test_mode kept at 1. Shift runs at up
to 100 MHz, and the scan ports are timed against test_clk with 4 ns each way.
test_mode is static and must not change while test_clk runs. The capture
cycle is not among the timed modes.

8 AXI4 Usage
============

Every write uses AWID 0, so the fabric completes writes and returns B
responses in issue order. The fabric must return BID 0 and answer every AW
with one B. Each read uses as ARID the index of the CAM entry that holds it,
from 0 to CAM_DEPTH - 1. An ARID is used again only after its read is retired.
The block has no R channel. Read data goes from the fabric to its consumer,
which retires each read once, after the data has been delivered, with a
one-cycle pulse on rr_valid and the ARID on rr_id. Every access is one beat of
64 bytes with INCR burst type. The block drives no lock, cache, protection,
QoS or region signals, and the fabric port takes its own defaults for them.

The write tracker holds 128 writes. The block sustains 0.8 writes per cycle
while a write's round trip from its pick to its B response stays within about
160 cycles, which is a B latency of up to 150 cycles after the AW handshake.
Beyond that the write rate is 128 divided by the round trip in cycles. A read
also holds its CAM entry until the consumer retires it, so slow retires stall
reads first and then, once a source's window fills, the link. The sustained
rate of 0.8 operations per cycle also assumes that the switch planes displace
most operations by only a few sequence numbers. With displacements spread
evenly up to 15 it falls to about 0.68 (Specification, section 15).

9 Open Items
============

Run r12 is signed off: the sign-off command gave SIGNOFF PASS with 28 checks
passed (run signoff-r12-slew, commit 3464fb0), and every own check of the
make target passes. The release bars were not run on it (release notes,
section 6). The items below concern integration.

* Hold inside the block closes by 4.7 ps at FF and setup by 8.9 ps at SS at
  sign-off, after threshold swaps of the ECO stage. The slowest pin slew is
  287.6 ps at SS against 320 ps, after the slew stage split five nets
  between copies of their drivers.
* The early models keep the late models' output transition tables, and the
  clock pins are modelled with an ideal edge, so a slow clock edge at the
  block's pins is not modelled.
* The models carry no OCV (section 2).
* Power and drop rest on the SRAM model of 4 mW per macro at one access per
  cycle, and SRAM timing at SS and FF on its typical view with a 10% derate.
  Both are estimates.
* The LEF gives no antenna values for the signal pins.
