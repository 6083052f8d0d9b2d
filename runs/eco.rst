ECO on the routed block (eco-2, eco-3, eco-5, es3)
==================================================

The make flow's ECO stage is the threshold-swap stage described at the end
of this record, which since commit f2129e5 swaps clock cells as well as data
cells. The cell-insertion ECO (``flow/eco.tcl``, not a make stage)
mends the misses of the first sign-off on
the routed database of run route-r1 and writes ``5_3_eco.odb``. It runs in
two sessions. ``ECO_STEP=extract`` renames the port nets apart from their
registers, extracts the routed block and writes ``5_3_eco_before.spef``.
``ECO_STEP=repair`` reads a fresh copy of ``5_2_route.odb`` with that SPEF,
upsizes slow register clock drivers, gives each tie load its own tie cell,
repairs slew, setup (5 ps margin) and hold (3 ps margin), legalizes the
changed cells with every other cell locked, removes the wiring of the nets
on changed cells, routes them globally and then in detail, and extracts and
times again after the database is written.

Cause of the eco-1 divergence
-----------------------------

The session log of eco-1 was overwritten by the later finish run with the
ECO off. Its figures (790 cells added, 1,557 nets rerouted, 1,362,072
violations at 30% and 2,174,327 at 70% of the first iteration) stand in the
record of the first sign-off. The database it worked on was reproduced from
``5_2_route.odb`` of route-r1 and examined in three ways.

Extraction rewrites the routing. eco-1 extracted in the same session that
later routed and wrote the database. ``extract_parasitics`` reorders the
wire of every net (``odb::orderWires``) and drops the router's patches.
Counted over all 92,164 signal nets of the routed block:

.. code-block:: text

   routed:        nets 92164 wired 92089 paths 2027827 vias 1032467 patches 154954 guides 1000649
   after extract: nets 92164 wired 92089 paths 248732 vias 1032467 patches 0 guides 1000649

The block then holds 154,954 fewer patches, which the router had added to meet
the minimum area and end-of-line rules, and every net holds wiring that the
router did not write. This accounts for violations spread over every worker
of the block, against 33,402 after the first iteration of the full route.

Guides on every net send the detailed router over the whole block. Nets
that keep their wiring keep their guides from the route stage, and the
detailed router assigns tracks and routes the whole block again. In a probe
with the wiring of only 22 nets removed and no extraction, track assignment
handled 440,612 vertical wires (as in the full route), and the first
iteration passed 22 GiB (23,153,232 kB) soon after 10% and was stopped.

Legalization and fill were not the cause. With unchanged cells locked, the
legalizer moved only new and resized cells (84 cells, 19 um at most, in
eco-3), and ``5_2_route.odb`` holds no fill cells.

Fix
---

The ECO never routes or writes a database that has been extracted. The
routed block is extracted in a session of its own, and the final extraction
follows ``write_db``. After ``global_route -end_incremental`` the guides of
every net that keeps its wiring are cleared, so that the detailed router
takes only the changed nets and keeps the rest exactly. In eco-3 track
assignment then handled 2,045 vertical and 1,557 horizontal wires, not
440,612 and 331,646.

Runs
----

Both runs used 6 threads on ``5_2_route.odb`` of route-r1. eco-2 held hold
repair to the route stage's 10 ps margin on extracted parasitics. It found
8,125 endpoints under that margin and inserted 8,216 hold buffers (16,217
nets to reroute), so it was stopped during pin access. eco-3 uses a 3 ps
hold margin:

.. code-block:: text

   eco: 15 clock drivers upsized
   [INFO RSZ-0042] Inserted 42 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 7 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 14 hold buffers.
   eco: 66 cells added, 18 resized, 0 moved, 2 removed, 135 nets rerouted
   [INFO DRT-0184] Done with 2045 vertical wires in 8 frboxes and 1557 horizontal wires in 10 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:01:14, memory = 15324.87 (MB).

The detailed router's first iteration still creates a worker for every tile
of the block, and its memory grew as in the full route (15.3 GB at 10%).
eco-3 was stopped when its resident memory passed 22 GiB (23,604,144 kB),
14 min 20 s after it started, so no
``5_3_eco.odb`` was written. The route stage's full detailed route peaked at
41 GB. The ECO's first iteration is expected to need a similar amount.

The table gives the extracted figures before the ECO and the repair's own
figures after it (ps). The repair's figures use wire-load estimates for the
changed nets (EST-0027), so they are no routed result.

.. code-block:: text

   figure                      routed, extracted   eco-3 repair estimate
   slow setup WNS / TNS             -3.0 / -5.3        8.2 / 0.0
   slow hold WNS / TNS               8.0 / 0.0         3.1 (worst of both corners)
   fast setup WNS / TNS            148.6 / 0.0          -
   fast hold WNS / TNS              -0.2 / -0.2        3.1 (worst of both corners)
   max slew                         2159.9 (tie net)    2 nets repaired, 0 left
   router markers                       0              not reached
   cells added / resized                -              66 / 18

Router memory (eco-5)
---------------------

eco-5 repeated eco-3 with 2 threads in place of 6 (ECO_THREADS=2, commit
06794c3's flow/eco.tcl on the same database). The repair made the same 66
cells and 135 nets. Pin access took 20 minutes for the whole block, and the
first detailed-route iteration reported 14.6 GB at 10% after 3 min 51 s and
reached 23.4 GB resident 7 minutes in, the same as with 6 threads. The
router's memory follows the routed block, not the thread count, so a
detailed route of a few nets costs about what the full route does (41 GB
peak). eco-5 was stopped so that the next full route could have the memory.

Threshold-swap stage (es3)
--------------------------

The ECO stage of the make flow (flow/eco_swap.tcl, commit 06794c3) therefore
changes no wire. It reads the finished, filled and extracted block
(``6_1_finish.odb`` and its SPEF, both corners), swaps cells on the worst
setup paths for faster twins of the same footprint (R to L, L to SL) and
cells on hold paths for slower ones (SL to L, L to R) where the cell's setup
slack is at least 40 ps. Each hold swap is timed at once and taken back if it
lowers setup below the margin or worsens hold. Clock cells, clock gates,
registers and ties are left alone. It then writes ``6_final.odb``, the DEF,
the netlist and the GDS. Margins are 4 ps for setup and hold.

An earlier version (es1, es2) swapped all cells of a round before timing
again. Its rounds read +6.7 ps of setup after the setup swaps, but after five
hold swaps the slack read -478.1 ps at the slow corner; es1 had also swapped
clock buffers, since a path's points begin at the clock source. With each
swap timed on its own and the points before the launching pin skipped (es3),
the same five hold swaps gave the figures below, and the stage now reads the
figures again after a full timing update and prints any that moved.

On the finished block of run route-r1 (``6_final.odb`` and ``6_final.spef``
of flow-t4, 4 threads, 3 min in all, 17 s of it for the GDS):

.. code-block:: text

   eco setup round 0: 11 paths, 26 cells faster, slow setup WNS 6.7 ps
   eco hold round 0: 12 paths, 5 cells slower, hold WNS 1.6 ps
   eco hold round 1: 6 paths, 0 cells slower, hold WNS 1.6 ps

   figure                         before      after
   slow setup wns                   -3.0        6.7
   slow setup tns                   -5.3        0.0
   slow hold wns                     8.0        8.0
   fast setup wns                  148.6      154.0
   fast hold wns                    -0.2        1.6
   fast hold tns                    -0.2        0.0
   cells swapped                       -         31
   wires changed: none

The figures are the flow's, on its own extraction in merged mode. The
sign-off command was not run on the es3 database; shift-mode hold (scan_in[3]
at the slow corner in signoff-2) is not in the flow's merged mode and was not
checked by the stage.

Run r5 and a slew trial (es4)
-----------------------------

On the finished block of run r5 the stage (make, 4 threads) read:

.. code-block:: text

   figure                         before      after
   slow setup wns                  -12.9       15.9
   slow setup tns                  -69.9        0.0
   slow hold wns                    -8.1        5.0
   slow hold tns                   -13.3        0.0
   fast setup wns                  161.1      161.1
   fast hold wns                    -0.6        2.6
   fast hold tns                    -0.6        0.0
   cells swapped                       -         39
   wires changed: none

The sign-off command then found every setup and hold check met in both modes
at every corner (run signoff-r5: setup +15.1 ps, hold +2.6 ps). It also found
117 pins over the slew limit, the test-enable pins of split clock gates on
nets where one repair buffer drives about 100 of them. Trial es4 added a slew
round to the stage that gives each such net's driver its faster twin: over
three rounds 10 drivers changed and the count fell from 159 to 150 in the
flow's own timing, so the round was not kept. Those nets need buffer trees,
which a stage without wire changes cannot add.

Run r6
------

The stage ran on the finished block of run r6 (clean clone of commit
c8f7c38, runs/clock_structure.rst) as part of ``make signoff``:

.. code-block:: text

   eco setup round 0: 24 paths, 32 cells faster, slow setup WNS -7.0 ps
   eco setup round 1: 3 paths, 0 cells faster, slow setup WNS -7.0 ps
   eco hold round 0: 400 paths, 90 cells slower, hold WNS -16.0 ps
   ...
   eco hold round 5: 400 paths, 0 cells slower, hold WNS -16.0 ps
   eco summary (ps, extracted wires of the finished block)
     figure                         before      after
     slow setup wns                  -11.4       -7.0
     slow setup tns                  -43.1       -8.9
     slow hold wns                    10.3       10.3
     fast setup wns                  144.6      149.2
     fast hold wns                   -16.0      -16.0
     fast hold tns                  -817.9     -391.3
     cells swapped                       -        174
     wires changed: none

The stage halved the hold TNS but could not move either worst path. The
hold path is a scan hop with no cell between the launch register's QN and
the capture register's SI, under 62 ps of clock skew between the two, so a
threshold swap has nothing to slow but the launch register. The setup path
already runs through SLVT cells into a chain of eleven repair buffers on a
split gate's shared enable. Both need cells or wires: a delay cell on the
scan hop and a buffer tree on the enable, which this stage does not make.
The sign-off command read the same figures (setup -7.0 ps at SS, hold -16.0
ps at FF and -4.3 ps at TT, both modes; run signoff-r6).

Cell-insertion ECO on r6 (e6, r7a)
----------------------------------

The cell-insertion ECO was made a make stage between route and finish
(commit ba78911, clock-driver upsizing left out) and run on the routed block
of r6, once as trial e6 and once inside ``make signoff`` (r7a, 8 threads).
The repair on the extraction read the same figures both times:

.. code-block:: text

   timing (routed, extracted)
     slow   setup WNS    -11.4  TNS      -43.1  hold WNS     10.3  TNS        0.0
     fast   setup WNS    144.6  TNS        0.0  hold WNS    -16.0  TNS     -817.9
   [INFO RSZ-0051] Resized 3 instances: 2 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0049] Cloned 1 instances.
   [INFO RSZ-0032] Inserted 342 hold buffers.
   eco: 391 cells added, 3 resized, 1 moved, 48 removed, 730 nets rerouted

The repair's own estimate was setup +5.1 ps and hold +3.0 ps. Pin access of
the whole block took 7 min 22 s, and the detailed router stopped at 20% of
its first iteration (30.0 GB) with

.. code-block:: text

   [ERROR DRT-1231] Pin u_order.u_commit.u_holdq.data_q\[2\]\[475\]/SE does not have access point

That register, its SE net (53 pins) and every cell within 0.5 um of it are
unchanged by the ECO (placement compared with ``5_2_route.odb``, ECO_STOP
database of a third run), and the same pin was routed by the full detailed
route. Pin access, computed again in the ECO session on the changed block
(356 unique instances, 55,273 groups, against 355 and 55,227 in the route
stage), left this pin without an access point, and every worker of the
first iteration loads the existing nets of its area. The stage was taken
out of make again (commit f2129e5); no cell-insertion ECO has finished.

Clock-cell swaps (s7)
---------------------

Both misses of r6 lie between registers on different branches of the routed
tree. The hold misses are scan hops launched under quadrant buffer
core_tree_1_5, whose routed input wire is 21 ps at FF, and captured under
core_tree_1_7, whose wire is 40.7 ps (global route estimated 29 and 36 ps).
The setup miss is a split gate's enable captured early in the tree. The
threshold-swap stage now also swaps clock cells (commit f2129e5): for each of
the 20 worst remaining misses it walks the launch and capture clock paths
from the registers to the source, takes the cells below the point where they
part (launch side for hold, capture side for setup) and gives one of them
its slower twin (SL to L, L to R, nearest the register first). A swap is kept
only if the misses' TNS improves, the worst slack of the same check does not
fall, and the other check stays above its margin or its previous value.

Trial s7 ran the stage on the finished block of r6 (8 threads, 33 min):

.. code-block:: text

   eco clock hold: core_tree_leaf_71 BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_L, setup -2.7 ps, hold -14.5 ps
   eco clock setup: core_tree_leaf_71 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R, setup 4.4 ps, hold -11.8 ps
   eco clock hold: _119604__split_23 ICGx5_ASAP7_75t_L -> ICGx5_ASAP7_75t_R, setup 4.4 ps, hold -7.4 ps
   ...
   eco clock hold: core_tree_1_5 BUFx24_ASAP7_75t_SL -> BUFx24_ASAP7_75t_L, setup 11.7 ps, hold -0.5 ps
   eco clock hold: _119560__split_57 ICGx5_ASAP7_75t_L -> ICGx5_ASAP7_75t_R, setup 11.7 ps, hold 0.5 ps
   eco clock rounds: 22 clock cells slower, setup WNS 11.7 ps, hold WNS 0.5 ps

   figure                         before      after
   slow setup wns                  -11.4       11.7
   slow setup tns                  -43.1        0.0
   slow hold wns                    10.3        6.1
   fast setup wns                  144.6      149.2
   fast hold wns                   -16.0        0.5
   fast hold tns                  -817.9        0.0
   cells swapped                       -        195
   wires changed: none

The hold margin of 4 ps was not reached: no further clock swap on the 20
worst paths passed the rules above. A typical-corner session on the s7
database (not part of the stage) read hold +5.2 ps in func and +22.7 ps in
shift. The first version of the loop read paths after a swap and crashed in
``PathExpanded::expand`` (signal 11), since a swap leaves the paths of the
last search stale; branches are now read before any swap.

Clock swaps at the slow corner (s8 to s10)
------------------------------------------

On r7 the swaps closed hold but moved the latest core sink at SS from 360.4
to 377.6 ps and skew from 92.1 to 109.3 ps (runs/clock_structure.rst),
because an RVT clock cell slows down by more at SS than at FF. Three trials
ran the stage on r6's finished block (copied from r7's build, 8 threads),
none of them in the make flow:

- s8 refused any swap that made a sink below the swapped cell later than
  the latest register clock pin before the stage. The worst hold stayed at
  -5.2 ps while the TNS fell, and the trial was stopped.
- s9 also gave the capture branch of a hold miss a faster twin (LVT to SLVT),
  tried before the launch branch, since a faster late branch also shortens
  the tree. After the 48-round cap hold stood at -0.7 ps.
- s10 is s9 with a 120-round cap (58 min).

.. code-block:: text

   figure                         before    r7 stage    s10
   slow setup wns                  -11.4       11.7     10.7
   fast hold wns                   -16.0        0.5      0.2
   clock cells swapped                 -         22       53
   core_clk latest / skew, SS      360.4 / 92.1   377.6 / 109.3   360.4 / 92.1
   core_clk skew, TT / FF          73.8 / 65.3    74.7 / 65.2     72.7 / 65.0

In s10, 45 swaps made capture-side cells faster, 6 made launch-side cells
slower and 2 served setup. A typical-corner session read hold +9.3 ps in func
and +22.7 ps in shift. The latest-sink guard of s8 to s10 did not bind:
``arrival_max_rise`` of a register clock pin read 578.2 ps for
u_order.read_data[344]/CLK, whose clock path reaches it at 391.4 ps, so the
guard compared every subtree with 578.2 ps. s10 kept r6's insertion because
it chose faster capture branches, not because of the guard. Its stage is on
branch eco-clock-faster (commit 12df321) and was not run through make or
the sign-off command; the guard is to take the figures of the clock_tree
check instead.

Insertion delay in the stage (s11 to s13)
-----------------------------------------

Three more trials ran on r6's finished block (4 threads, none in the make
flow). The stage they ran is runs/eco_swap_s13.diff, written by
``git diff`` of ``flow/eco_swap.tcl`` between the make stage and the last
trial's version.

- s11 is s10 with the latest-sink guard reading each sink's core_clk
  latency at SS as the clock_tree check does (mean of its early and late
  arrival). The guard now reads 360.4 ps for the latest sink and binds:
  39 clock cells were swapped against 53 in s10, with setup +10.5 ps and
  hold +0.2 ps.
- s12 adds a last phase, run on s11's database: on the clock path of the
  latest core sink, from the root downwards, the first cell whose faster
  twin lowers the sum of latencies over 345 ps, moves neither the latest
  nor the earliest sink outwards and keeps setup and hold at or above
  min(before, margin) is kept; hold misses that the faster launch branch
  makes are answered by faster capture branches. 22 cells, latest
  360.4 -> 354.2 ps and skew 92.1 -> 85.9 ps at SS (clock_tree check on
  s12: 354.2 / 85.9 ps SS, skew 71.2 ps TT, 63.4 ps FF). It stopped at a
  sink whose launch branch the hold phase had made slower (core_tree_0_23
  and core_tree_leaf_71), since making it faster again brought the hold
  misses back.
- s13 runs the whole stage from r6's finish with two more changes: a hold
  miss also takes a slower twin of its launching register (SDFHx1 LVT to
  RVT, a longer clock-to-output that leaves the tree as built; the make
  stage never swaps a register, since its clock pin makes it a clock cell),
  and a clock cell made slower keeps its sinks under 345 ps. The data hold
  phase swapped 572 cells slower, 324 of them registers; the clock rounds then
  needed 4 swaps instead of 39.

.. code-block:: text

   figure                         r7 stage        s12             s13
   slow setup wns                  11.7            10.5            4.3
   fast hold wns                    0.5             0.2            0.9
   cells swapped                  195             211 + 22        675
   clock cells faster (insertion)   -              22              67
   core_clk latest / skew, SS     377.6 / 109.3   354.2 / 85.9    352.9 / 84.6
   core_clk skew, TT / FF          74.7 / 65.2     71.2 / 63.4     70.4 / 63.4
   TT hold func / shift             5.2 / -         -              8.4 / 22.7

The latest and skew figures are the clock_tree check's, run on each
trial's database with r7's view SPEF (the stage changes no wire). The
phase's own table read 350.5 / 82.2 ps for s13: it reads again only the
sinks below a swapped cell, while an SLVT gate copy also loads its driver
more and delays its siblings by up to 0.8 ps. Neither trial meets 350 ps
or 80 ps at SS, and s13 gives up 7.4 ps of setup margin against r7's
stage; none was run through make or the sign-off command, and the make
stage is unchanged.

Hold left to the data path (release 1.1)
----------------------------------------

From release 1.1 the threshold-swap stage no longer slows a clock cell for
hold, and a clock cell slowed for setup is kept only if no register below it
ends later than 10 ps before the specification's insertion limit at the slow
corner. Run eco-r8-nohold applied the changed stage to r8's finished block,
whose tree and hold margin are those of release 1.0:

.. code-block:: text

   eco clock setup: core_tree_leaf_71 BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_L, setup -2.7 ps, hold -14.5 ps
   figure                         before      after
   slow setup wns                  -11.4       -2.7
   fast hold wns                   -16.0      -14.5
   fast hold tns                  -817.9     -349.3
   cells swapped                       -        175

With data cells alone the stage leaves hold at -14.5 ps on that block,
because its worst misses are scan hops with no data cell to slow (the same
paths as in r6). Release 1.1 therefore closes hold before detailed routing:
the hold repair at global route keeps 30 ps of margin in place of 15
(runs/clock_drift_r8.rst), and the tree stage balances the quadrant wires.
No routed block of release 1.1 had been through the stage at that commit.

Launching registers for hold (r9, eco-r9b)
------------------------------------------

Release 1.1 keeps a hold margin of 5 ps at the tree stage and at global
route, where the clock wires are derated 25% beyond the constraints'
derates while hold is repaired (flow/back.tcl). On the finished block of
run r9 (commit 6003fc3) the stage, as at 6003fc3, made setup +5.4 ps at SS
with 126 faster cells but left two SRAM write-data pins at -1.6 and -0.2 ps
at FF:

.. code-block:: text

   u_payload.write_data[21]/QN -> hold15874 (BUFx2 R) -> _107745_ (INVx1 R) -> u_macro/wd_in[21]
   eco hold round 0: 6 paths, 3 cells slower, hold WNS -1.6 ps
   eco hold round 1: 6 paths, 0 cells slower, hold WNS -1.6 ps

Both data cells were RVT already and have no slower twin. Since commit
87207e7 the hold rounds also try the slower twin of each miss's launching
register (SDFHx1 L to R), under the same rules (setup slack through the cell
at least 40 ps, taken back if setup or the worst hold gets worse). The
write-data registers have over 150 ps of setup slack. On the same finished
block (trial eco-r9b, and again in the make stage of r9):

.. code-block:: text

   eco hold round 0: 6 paths, 6 cells slower, hold WNS 4.7 ps
   figure                         before      after
   slow setup wns                  -77.3        5.4
   fast hold wns                    -3.5        4.7
   cells swapped                       -        132

The setup misses before the stage are the link ports to the flit buffer
(49 of 51 failing endpoints, worst ``lnk_data[171]`` to ``flit_q[0][171]`` at -77.3 ps).
Hold repair at global route put up to seven BUFx2 in front of each of these
registers, because a path from a port times its launch from the reference
pin of the port budget with no common clock path, so the wire derate applies
to the whole of both clock paths. Legalization spread the chains, and the
routed chain of ``lnk_data[171]`` takes 495 ps with slews up to 132 ps. The
stage's faster twins mended them; a shorter chain at global route is left
for the next release.

Untested
--------

- No cell-insertion ECO run has finished detailed routing, so routed slack,
  slew, markers and antennas after such an ECO are unmeasured. The
  threshold-swap stage changes no wire and cannot mend slew, tie nets or
  misses that need a buffer.
- Whether the first iteration skips workers without changed nets was not
  found. ``detailed_route`` has no region option, and the single-step
  interface (``-single_step_dr``, ``step_dr``) was not tried.
- The eco-1 database itself was not routed again. Its divergence is
  explained from the measured rewrite of the wiring, not from a rerun.
