Clock structure after the fold
==============================

The folded clock structure of run route-r1 put every register gate on the
tree, so the tree above some 2,200 gate copies ran in every cycle. Run
power-r1 (runs/power_breakdown.rst) measured it: the clock tree is 8.85 mW at
every load, 86% of the idle power, and idle and quarter load come out at 23.1%
and 50.4% of full load. The unit gates pass 91% to 97% of clock edges at
quarter load, and 1,532 registers below the unit gates have no register gate
of their own (2.76 mW at quarter load). This record covers the first trials of
the structure that replaces the fold.

Changes
-------

- Synthesis (commit 205902d) maps register arrays word by word before the
  memory passes. The passes had widened the hold-queue data, the hash
  counters and the scheduler pointers into one word, so their flops took names
  such as ``data_q[0][1000]`` for ``data_q[1][488]``, and the rtl check of
  run signoff-2 could not pair 1,340 registers. The new netlist names them as
  the RTL does (``holdq.data_q[7][99]``, ``hash_count_q[9][6]``). The
  sign-off command's rtl check, run alone on the placed netlist of run
  place-n2 (run rtl-n2, a copy of the configuration with the placed database
  in place of the final one), passes:

  .. code-block:: text

     PASS  rtl          7 of 7 items passed, 519 s
             note: not a full proof: 1 of 71455 compare points rest on 20000 random cycles
                   (u_order.u_window.g_bank[0].u_header.write_data[7])

- The fold is removed (commit 4774de2). The tree stage (flow/cts.tcl, commit
  bccb291) splits the register gates to at most 24 registers, then splits each
  unit gate into ICGx5 copies over at most 10 of its register gates and
  ungated registers, with one copy beside each SRAM, and builds the tree to
  the unit gate copies and the free-running sinks. Sinks above the register
  level get BUFx6f balance buffers, an SRAM copy is delayed until it leads the
  registers by 30 ps, and a BUFx16f SLVT buffer drives from each root mux.
- The window's bitmap and load-flag rows (1,024 flops with one enable per bit,
  which synthesis could not gate) are written whole under one enable per
  source row (commit d7cddcf), which gives 64 more register gates (619 in
  all). The bench (16 of 16), coverage (3 of 3) and mutants pass on this RTL
  (signoff --only design,bench and --only coverage,mutants).
- Placement gives each tie load its own tie cell (42 low, 7 high), buffers
  test_clk beside its pin, and repairs slew and capacitance with 20% margin.

Trials
------

Both trials stop after the tree (CTS_TREE_ONLY), before repair. cts-n1 ran an
intermediate tree stage (ICGx8DC unit copies of 12 sinks, no root buffer) on
the placement of run place-n1; cts-n2 ran the tree stage of commit bccb291 on
the placement of run place-n2 (RTL with the row gates, setup WNS +11.7 ps at
54%).

.. code-block:: text

   cts-n1: clock gates: 551 register gates in 903 further copies of at most 24 registers
   cts-n1: clock gates: 4 unit gates in 266 further copies of at most 12 sinks, 10 beside SRAM clock pins
   cts-n2: clock gates: 615 register gates in 903 further copies of at most 24 registers
   cts-n2: clock gates: 4 unit gates in 219 further copies of at most 10 sinks, 10 beside SRAM clock pins
   cts-n2: high sinks: 100 register groups, 28 gate groups, 10 SRAMs, 457 balance buffers,
           target 397.6 ps, largest gap left -117.1 ps

========  ======  =========  =========  =========  =========
Trial     Corner  Earliest   Mean       Latest     Skew
========  ======  =========  =========  =========  =========
cts-n1    slow    311.9 ps   397.8 ps   480.5 ps   168.5 ps
cts-n1    fast    192.6 ps   243.6 ps   324.9 ps   132.3 ps
cts-n2    slow    325.3 ps   383.9 ps   473.4 ps   148.1 ps
cts-n2    fast    205.4 ps   244.7 ps   329.9 ps   124.5 ps
========  ======  =========  =========  =========  =========

The aim at the tree stage is 330 ps latest at the slow corner and 70 ps of
skew. One clock path of cts-n2 at the slow corner (a hold-queue data register,
365 ps) reads as follows.

.. code-block:: text

   u_core_clkmux.u_mux/Y (AO22x2_ASAP7_75t_L)             24.60   970.66
   u_core_clkmux.u_mux_drive12521/Y (BUFx16f_ASAP7_75t_SL) 19.47   990.13
   wire12517/Y (BUFx12f_ASAP7_75t_SL)                      31.86  1021.99
   clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_SL)               34.38  1056.37
   clkbuf_1_1_0_clk_core/Y (BUFx12_ASAP7_75t_SL)           28.60  1084.97
   clkbuf_2_3_0_clk_core/Y (BUFx12_ASAP7_75t_SL)           30.50  1115.47
   clkbuf_3_7_0_clk_core/Y (BUFx12_ASAP7_75t_SL)           31.83  1147.30
   clkbuf_leaf_28_clk_core/Y (BUFx12_ASAP7_75t_L)          69.25  1216.55
   u_commit_gate.u_icg_split_47/GCLK (ICGx5_ASAP7_75t_L)   46.75  1263.30
   _119578__split_29/GCLK (ICGx5_ASAP7_75t_L)              44.59  1307.90

The root buffer took the mux's 104 ps output slew of cts-n1 down to 18 ps
and cut the root from 93 to 47 ps. The trunk still has four levels and a
loaded leaf above the unit gate copies, because the tree builder treats the
gate copies as macro sinks and clusters them on its own. With two gate levels
below the leaf, the tree is about 60 ps over the aim at its mean and 140 ps
at its latest sink. The balance buffers close most gaps from below, but
groups whose registers are already later than the target are left, and the
target itself is the mean of the registers two gates down, not the latest.

Own core tree (trials x1 to x5)
-------------------------------

The path of cts-n2 showed that the tree builder's binary H-tree spends four
levels of about 31 ps each and a loaded leaf (69 ps) before the unit gate
copies. The tree stage of commit c103c2f builds the core tree itself instead:
leaf buffers (BUFx12f SLVT) over groups of at most 8 gate copies or 24
free-running registers, then levels of branch buffers over groups of the
level below, and one BUFx24 SLVT centre buffer, each placed at the centre of
its group's pins. The control tree keeps the tree builder and its buffers
take SLVT. Balance buffers for an SRAM now stand beside its gate copy, not at
the SRAM's origin, which had put the four bank 1 payload SRAMs 40 to 60 ps
after the latest register in cts-n2. All trials ran on the placement of run
place-n2 and stopped after the tree (CTS_TREE_ONLY).

========  ===============================================  =======  =======  =======  =======  ========
Trial     Core tree                                        Mean     Latest   Skew     Skew     Balance
                                                           slow     slow     slow     fast     buffers
========  ===============================================  =======  =======  =======  =======  ========
cts-n2    tree builder, 4 levels and leaf                  383.9    473.4    148.1    124.5    457
x1        80 leaves, 16 branches, centre                   351.4    435.8    202.5    130.2    643
x2        as x4, repeaters every 50 um by repair           404.1    530.1    206.3    123.6    744
x3        as x1, repeaters every 50 um                     364.7    482.2    247.9    150.0    636
x4        80 leaves, 16 branches, 4 quadrants, centre,     353.4    414.6    125.2     85.3    610
          repeater halfway on the root run
x5        as x4 with groups of 4 (32 branches, 8 quads)    357.1    421.1    141.8     95.9    621
x6        as x4, each cell at the centre of its group's    356.3    420.3    126.5     85.9    594
          bounding box rather than its centroid
x7        as x4, register gate copies over at most 16      345.3    428.7    135.3     86.7    516
          registers (1,516 copies, 903 in x4)
========  ===============================================  =======  =======  =======  =======  ========

Figures are in ps on placement parasitics, sink latency taken as the mean of
early and late arrival. x2 has no halfway repeater of its own. In x1 the centre drove
16 branches over a star, and the tree stage's clock net repair put one buffer
after the centre on part of the tree only, so three populations of registers
came out at means of 284, 349 and 377 ps. Repeaters from repair_clock_nets
(x2, x3) land unevenly on the branches in the same way and made skew worse.
x4 keeps every path at the same number of buffers, with one repeater halfway
along the 100 um from the root buffer to the centre, which took the centre's
input slew from 118 ps to about 35 ps.

One clock path of x4 at the slow corner, to the latest register (input pin
arrival, ps):

.. code-block:: text

   u_core_clkmux.u_mux            AO22x2_ASAP7_75t_L       3.3   (  2.3, 135.8)
   u_core_clkmux.u_mux_drive      BUFx16f_ASAP7_75t_SL    30.9   (  3.3, 135.8)
   core_tree_repeater             BUFx16f_ASAP7_75t_SL    62.8   ( 53.7, 124.2)
   core_tree_centre               BUFx24_ASAP7_75t_SL     97.9   (104.2, 112.3)
   core_tree_1_3                  BUFx24_ASAP7_75t_SL    152.0   (139.0, 156.6)
   core_tree_0_15                 BUFx16f_ASAP7_75t_SL   201.0   (155.6, 212.2)
   core_tree_leaf_59              BUFx12f_ASAP7_75t_SL   243.0   (113.6, 230.3)
   u_commit_gate.u_icg_split_58   ICGx5_ASAP7_75t_L      278.7   (152.3, 234.4)
   _119567__split_31              ICGx5_ASAP7_75t_L      340.0   (113.3, 233.8)
   u_holdq.data_q[7][409]/CLK     SDFHx1_ASAP7_75t_L     414.6

Over all registers of x4, the unit gate copies' clock pins see 236.5 to
281.0 ps (mean 259.0), a unit gate copy adds 25 to 85 ps (mean 49) and a
register gate copy 21 to 78 ps (mean 46). The latest registers lie where a
group's members are far apart: the leaf above stands 38 um from its copy and
the copy 39 um from its register gate, because each cell is placed at the
centre of its group, and halving along the longer side leaves some groups
long and thin. The centre and quadrant levels take 46 to 54 ps each over 50
to 80 um of wire.

At the typical corner on placement (a session of its own), 147 register
clock pins of x4 stand over the sign-off command's 60 ps clock slew limit,
83.7 ps at worst, behind register gate copies of 17 to 24 registers. x7
leaves 6 over (66.2 ps at worst) for 613 more copies, whose clock pins toggle
whenever their unit gate passes an edge. x7's register gate size is the one
routed (commit 5cb2e1b).

x4 is otherwise the structure of the routed run below. It still misses the tree
stage's aims (330 ps latest, 70 ps skew): the spread of the gate copies'
delays alone is about 110 ps. Placing each cell at the centre of its group's
bounding box (x6), which shortens the longest wire from it, changed the
latest sink by under 6 ps, so the spread comes from the groups' shapes, not
from where their drivers stand. Not tried: groups by distance rather than by
halving, gate copies sized to their wire, and the clock pins' slew at the
typical corner on this tree.

Routed run r5
-------------

Run r5 (commit 5cb2e1b) took the placement of commit 489aab2, which
reproduced place-n2's netlist and placement bit for bit (+11.7 ps), and built
the tree of x7 with repeaters on the control tree's root run. Two earlier
starts were stopped: r2 left the control tree's 260 um root run unrepeated
(145 ps of wire at the fast corner), and hold repair after global routing
made no progress on a control register behind it; r3's repeaters found two
loads on that run and placed none. r5 placed five.

.. code-block:: text

   clock gates: 615 register gates in 1516 further copies of at most 16 registers
   clock gates: 4 unit gates in 334 further copies of at most 10 sinks, 10 beside SRAM clock pins
   core tree: 508 gate and 216 register sinks, 80 leaves, centre at 113.6 119.2 um
   control tree: 5 repeaters on the root run
   high sinks: 120 register groups, 30 gate groups, 10 SRAMs, 516 balance buffers, target 359.1 ps, largest gap left 9.8 ps
   control tree: 4 delay buffers, mean latency gap 79.5 ps before, 1.1 ps after

=============================  =======  =======  =======  =======  =========
Stage (r5), core_clk           Corner   Min      Mean     Max      Skew
=============================  =======  =======  =======  =======  =========
After the tree, placement      slow     293.4    345.3    428.7    135.3
After the tree, placement      fast     200.9    233.0    287.7     86.7
Global route, repaired         slow     288.3    338.6    424.3    135.9
Final, extracted               slow     278.9    325.2    400.7    121.8
Final, extracted               fast     190.4    217.9    269.5     79.2
=============================  =======  =======  =======  =======  =========

The control clock's mean is 325.2 ps at the slow corner and 218.7 ps at the
fast one on the extracted block, against the core clock's 325.2 and 217.9 ps,
so the match of review finding 24 holds at both corners within 1 ps. The
extracted block reads 20 ps lower at the mean and 28 ps lower at the latest
sink than the tree stage's M5 estimate; the layers that the routed clock
nets use were not counted. The latest sink, 400.7 ps, still misses the
specification's 350 ps, and skew (121.8 ps at the slow corner) misses its
80 ps. Both come from the spread of the gate copies' delays and the long
thin groups described above.

Gate copies limited in span and test-enable buffers (trial x8)
--------------------------------------------------------------

Sign-off of r5 (signoff-r5) failed two slew items, and both were traced on
r5's own databases (scripts in the run folder, not committed):

- Test enable. The 117 SE pins over 320 ps at the slow corner sit on five
  nets, each driven by one repair buffer (net13379: wire13399, BUFx24, 105
  gate SE pins within 14 x 56 um). Every gate copy shares its gate's test
  enable, so the split put up to 105 SE pins on a net. On placement
  parasitics the tree stage read 74 ps at those pins, so repair_design had
  nothing to do; the routed net has 28.2 fF and 348 resistor segments
  summing to 12.0 kOhm in the extracted SPEF, and reads 369.4 ps.
- Clock pins. On r5's routed block at the typical corner, every gate whose
  loads reach 55 ps drives sinks spanning 47 to 102 um (half-perimeter,
  gate included), and the worst are unit gate copies of 8 or 9 sinks
  spanning 81 to 102 um (83.5 ps at their sinks). 74 of 2,469 gates span
  more than 50 um.

The tree stage now halves a group of gate copy sinks again while it spans
more than 45 um, for register and unit gates alike, and puts the gate SE
pins of each test-enable net under BUFx4f buffers of at most 16 pins, level
by level (flow/cts.tcl). A first version of the SE buffering took every load
of those nets, scan flops included, and placed 924 buffers; the scan flops
keep the buffers that placement gave them, and 164 buffers remain. The
extra unit copies took the gate sinks of the core tree from 508 to 547, past
512, so halving made 115 leaves, 32 branches and 8 quadrant buffers where r5
had 80, 16 and 4. Trial x8 ran the tree stage on the placement of r5
(CTS_TREE_ONLY):

.. code-block:: text

   clock gates: 615 register gates in 1662 further copies of at most 16 registers
   clock gates: 4 unit gates in 373 further copies of at most 10 sinks, 10 beside SRAM clock pins
   core tree: 547 gate and 216 register sinks, 115 leaves, centre at 112.4 124.7 um
   test enable: 204 nets to gate SE pins, up to 512 such pins, 164 buffers, now at most 16 gate SE pins or buffers a net
   high sinks: 114 register groups, 37 gate groups, 10 SRAMs, 478 balance buffers, target 356.4 ps, largest gap left -35.2 ps

==========================================  ==============  ==============
After the tree, placement, core_clk         r5              x8
==========================================  ==============  ==============
Slow: min / mean / max                      293.4 / 345.3   277.7 / 342.8
                                            / 428.7         / 387.4
Slow skew                                   135.3           109.7
Typical: min / mean / max (own session)     233.3 / 272.2   219.7 / 271.3
                                            / 336.7         / 305.6
Typical skew                                103.4           86.0
Fast skew                                   86.7            73.6
Register clock pins over 55 ps, typical     14 (66.2 ps)    0 (53.7 ps)
Gate clock pins over 55 ps, typical         101 (92.1 ps)   11 (70.2 ps)
==========================================  ==============  ==============

Over the registers of x8 at the slow corner on placement, the unit gate
copies' clock pins see 232.2 to 292.5 ps (mean 262.7), a unit gate copy adds
23.8 to 57.0 ps (mean 42.8) and a register gate copy 19.5 to 52.4 ps (mean
37.4). The latest register (387.4 ps, a payload write register of bank 0)
hangs on a unit copy reached at 280.5 ps, which adds 56.2 ps, and a register
gate copy that adds 50.7 ps. So the tree above the unit copies spreads by
60 ps with no balancing at that level, and the two gate levels below it add
another 45 to 110 ps.

One level fewer was tried on the same tree in trial x9 (CTS_LEVELS set to
one level of BUFx24 SLVT over at most 8 leaves, so 16 branches under the
centre): slow 258.7 / 348.5 / 402.3 ps, skew 143.6 ps, fast skew 115.9 ps.
The branches then drive wires across whole quadrants, and the saving of a
buffer stage is lost in them, so x8's levels stay.

The control clock's mean stays within 2.1 ps of the core's at the slow
corner (344.9 against 342.8 ps). The typical-corner figures come from a
session with that corner alone on each tree database. The latest sink still
misses the tree-stage aim of 330 ps, and skew the aim of 70 ps. This tree
went into the full rebuild of the release candidate (commit c8f7c38).

Routed run r6 (clean checkout of commit c8f7c38)
------------------------------------------------

Run r6 is one ``make signoff`` from a clean clone of commit c8f7c38 with an
empty build folder (started 22:39 UTC, stages through the views in 3 h 13
min). Its tree stage reproduced trial x8 to the tenth of a picosecond.
Global routing had no overflow (24.0% of resources used), detailed routing
ended with 0 violations (1 h 15 min at 8 threads, 40.7 GB peak).

=============================  =======  =======  =======  =======  =========
Stage (r6), core_clk           Corner   Min      Mean     Max      Skew
=============================  =======  =======  =======  =======  =========
After the tree, placement      slow     277.7    342.8    387.4    109.7
After the tree, placement      fast     188.7    233.2    262.3     73.6
Global route, repaired         slow     281.7    337.0    377.6     95.9
Global route, repaired         fast     194.5    228.8    253.9     59.3
Final, extracted               slow     268.3    323.9    360.4     92.1
Final, extracted               fast     183.2    219.4    248.4     65.3
=============================  =======  =======  =======  =======  =========

Against r5 the latest sink fell from 400.7 to 360.4 ps and skew from 121.8
to 92.1 ps at the slow corner (79.2 to 65.3 ps at the fast one); both still
miss the specification's 350 and 80 ps at the slow corner. The control
clock's mean is 325.5 ps at the slow corner and 219.1 ps at the fast one,
within 1.6 ps of the core's.

The routed tree also moved hold. The worst hold path at the fast corner
after the ECO stage is a scan hop (u_order.combine_data[139] QN to
u_order.u_commit.u_holdq.data_q[3][146] SI, -16.0 ps in the flow's own
timing of the extracted block): its launch register is clocked at 198.9 ps
and its capture register at 260.7 ps, 62 ps later, because the capture side
runs through quadrant buffer core_tree_1_7, whose routed output wire takes
74.8 ps at the fast corner against 42.6 ps for the launch side's quadrant.
Hold repair after global routing had left +9.7 ps at the fast corner. The
worst setup path (-7.0 ps at the slow corner) ends on the enable of register
gate copy _119567__split_49: the shared enable of that gate's copies runs
through a chain of eleven repair buffers (load_slew*, wire*) across the
copies' span, the same shape as the test-enable nets of r5, which the tree
stage now buffers as trees.

Run r7 (clock-cell swaps of the ECO stage)
------------------------------------------

Run r7 is ``make signoff`` of commit f2129e5 in r6's clone and build: every
stage up to the finish stage had the same inputs and was kept, and the ECO
stage, now swapping clock cells too (runs/eco.rst), the views and sign-off
ran again. The stage slowed 22 clock cells (one leaf buffer to RVT, one
quadrant buffer and one branch buffer to LVT, nineteen register gate copies
from LVT to RVT) on the launch branches of the hold misses and the capture
branch of the setup miss. The own checks of the same make target read:

=============================  =======  =======  =======  =======  =========
Final, extracted, core_clk     Corner   Min      Mean     Max      Skew
=============================  =======  =======  =======  =======  =========
r6                             slow     268.3    323.9    360.4    92.1
r7                             slow     268.3    325.9    377.6    109.3
r7                             typical  212.6    256.9    287.3    74.7
r7                             fast     183.2    220.1    248.4    65.2
=============================  =======  =======  =======  =======  =========

At the fast corner, where the hold misses were, the swaps left the spread
as it was, but an RVT clock cell is slower by more at the slow corner than
at the fast one, so sinks below the slowed cells became the latest at the
slow corner (377.6 ps, 17.2 ps later than r6's latest). Sign-off slack now
passes (run signoff-r7) and the clock_slow own check misses by more than on
r6. A stage that allows no swap to make a sink later than the latest one at
the slow corner is the next trial (s8).

Outcome and next steps
----------------------

The first trials (cts-n1, cts-n2) missed the tree-stage aims by a wide
margin and were not routed. The flow's own tree (x1 to x7) took the latest
sink from 473.4 to about 415 ps on placement, and the routed block of r5
reaches 400.7 ps, with skew of 121.8 ps at the slow corner. Both still miss
the specification and stand in signoff/pending. The next steps are groups
made by distance so that no leaf, unit gate copy and register gate copy
stand 40 um apart, gate copies sized to their wire, balance to the latest
register rather than the mean, and unit enables that follow the work in the
cycle (runs/unit_enables.rst) for quarter-load power.
