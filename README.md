# rrwc: receive reorder and write combiner

The rrwc takes loads and stores from one 400G scale-up port's link layer in
512-bit flits, puts each of 32 sources' operations back in sequence order in a
16-slot window held in ten fakeram_256x128 SRAMs, holds stores behind pending
reads of their line, merges stores to the same 64-byte line in three open
lines and issues AXI4 writes and read addresses. An AXI4-Lite slave on a
530 MHz control clock holds the window size, the flush timeout and the
counters. It is one flat hardened block in ASAP7 at 1.06 GHz (943 ps). The
specification, interface, integration notes, review table and protocol models
are in doc/.

![Routed block](doc/images/rrwc_routed.png)

The picture shows the final layout of run r7, the same layout as the
release run r8 (same DEF), with its cells coloured by
unit, the ten SRAMs and the pins by interface, drawn from
build/flow/6_final.odb by `make picture-routed`; the power grid, fill and tap
cells are left out. The SRAM rows stand along the north and south edges; the
link enters on the west edge and AXI4 leaves on the east edge.

## Status

**Release 1.1 is in progress on main; release 1.0 stays commit 1f55f49.**
Release 1.1 keeps the function, outline and limits of 1.0 and aims to meet
the core clock's insertion and skew limits and the quarter-load power limit,
which 1.0 misses. Its changes so far, each with its record:

- RTL after freeze (commit e9b0bcb): the unit enables are formed from the
  work in each cycle (runs/unit_enables.rst). The locked testbench passes
  17 of 17 items, coverage 3 of 3 and mutants 2 of 2.
- The tree stage (commit 7302223, settings since changed as below)
  balances the trunk and the arrival window of the gate copies and types
  every clock net as a clock net, so that the estimate matches routing
  (runs/tree_release_1_1.rst, runs/clock_drift_r8.rst). On placement run
  place-m1 it reads 326.2 ps for the latest core sink and 69.1 ps of skew
  at SS (tree-stage aims 330 and 70 ps), against 375.2 and 92.3 ps with
  release 1.0's tree stage.
- The flow is set to close hold before detailed routing: repair at global
  route keeps 30 ps of hold margin, and the ECO stage no longer slows clock
  cells for hold (runs/eco.rst). No routed block has tested this yet.
- Four RTL changes after freeze for quarter-load power (commit 7a68cfd,
  runs/power_quarter.rst): the flit buffer on the unpack clock with the
  link valid in its request, held combiner selects, register gates for the
  free-running groups and clear-only flags on the free-running clock. The
  locked testbench passes 17 of 17 items, coverage 3 of 3 and mutants 2 of
  2 on main (run signoff-func-m2).
- With all of it, the tree stage on placement run place-m2 with the flow's
  settings (trial m2t20) reads 323.0 ps latest and 68.5 ps skew at SS,
  60.2 and 57.6 ps skew at TT and FF, 41.3 ps of register clock slew at TT,
  and standard-cell power of 41.0% of 38.8 mW at quarter load and 10.5% at
  idle. The quarter-load aim of 37% is missed by 1.5 mW, so no routed block
  has been made: the tree stage is to meet both aims in one database first.

No routed block of release 1.1 exists yet, so the release figures in the
table below are still those of release 1.0. At this commit `make signoff`
stops in the tree stage: its hold repair inserted 16,800 buffers and hit the
buffer limit (RSZ-0060) on run cts-m2, mostly on scan inputs, the flit
buffer's link inputs and SRAM write data (runs/tree_release_1_1.rst,
section 6). This is listed as a miss and is the next step.

**Release 1.0 is commit 1f55f49.** One `make signoff` from a clean clone
of that commit with an empty build folder (run r8, 3 h 53 min) rebuilt
every stage from synthesis to the ECO stage and the views and ended in
**SIGNOFF PASS** with 28 checks passed (run signoff-r8,
runs/signoff_r8.rst). `signoff run signoff/rrwc.toml --release` on that
build, in the main checkout at the same commit, gave SIGNOFF PASS with 29 checks passed, lock included (run
signoff-r8-release). Sign-off setup slack is +11.4 ps at SS and hold slack
+0.5 ps at FF (+5.2 ps at TT) in both modes. r8's final DEF, netlist and
LEF are the same files as those of run r7, whose stages up to the finish
were kept from run r6.

What is not met: two of the own checks of the same make target miss their
limits. clock_slow reads 377.6 ps for the latest core sink against 350 ps
and 109.3 ps of skew against 80 ps at SS, and power_modes reads 47.3% of
full-load standard-cell power at quarter load against 40%. Both stand in
signoff/pending with their figures, causes and the attempts made. The own
checks scan_shift, reset_x, clock_typical (skew 74.7 ps), clock_fast
(65.2 ps), vt_share (0.31%) and ir_drop (1.76% / 2.10%) pass, and
`make view-check` passes 159 of 159 items on r8's build.

Since route-r1 the flow has changed as follows (records in runs/):

- Synthesis keeps the RTL's register names, so the rtl check pairs every
  register and SRAM input (rtl passes on r5 and r6).
- The clock structure folds no enables. The unit gates are split into copies
  high in the tree over their register gates, so an idle unit stops its whole
  subtree, and the flow builds the core tree itself in levels (leaves,
  branches, quadrants, centre) with repeaters on both root runs
  (Specification, sections 9 and 10; runs/clock_structure.rst). Idle power
  fell from 23.1% to 9.0% of full load.
- Placement gives each tie load its own cell, buffers test_clk and repairs
  slew with 20% margin; repair keeps 10 ps setup and 15 ps hold margins.
- The ECO stage swaps threshold flavours on the finished, extracted block and
  changes no wire (flow/eco_swap.tcl, runs/eco.rst). Since commit f2129e5 it
  also swaps clock cells below the point where a miss's launch and capture
  clock paths part. On r6's finished block it took setup from -11.4 to
  +11.7 ps and hold from -16.0 to +0.5 ps with 195 swaps, 22 of them clock
  cells (run r7).
- The views include an early timing model per corner for hold, and the
  models' input checks are tables over the pin's transition (runs/views.rst).
- The tree stage puts the gate SE pins of each test-enable net under buffers
  of at most 16 pins, and halves a group of gate copy sinks again while it
  spans more than 45 um (trial x8, run r6).

RTL freeze: the RTL was frozen at commit f288ed7. It has changed once since,
at commit d7cddcf (window bitmap and load-flag rows under one enable per row,
for the quarter-load power of run power-r1; submodule CAM_DEPTH defaults
aligned with the top at commit 205902d). A later RTL change needs a reason
from a report, a review or a failing test. The outline, 200.88 x 266.76 um,
comes from 54% utilization of the frozen netlist with scan flops plus macros
(Specification, section 12.1).

The table below compares the targets with the measured figures. Each figure
names its commit and run.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| sustained_ops_per_kcycle | at least 800 | 800 | 1f55f49, signoff-r8 bench (workload) |
| peak_ops_per_kcycle | at least 1000 | 1000 | 1f55f49, signoff-r8 bench (peak) |
| store_latency_cycles | at most 13 | 9 | 1f55f49, signoff-r8 bench (latency) |
| Bench runs | all pass | 17 of 17 items | 1f55f49, signoff-r8 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | pass (2 of 2 items) | 1f55f49, signoff-r8 mutants |
| Coverage, lines / branches | 90% / 90% | pass (3 of 3 items) | 1f55f49, signoff-r8 coverage |
| Size, instances with macros | about 74,000 (corrected plan) | 74,098 synthesized; 101,265 after repair | 1f55f49, signoff-r8 (size); r8 global route |
| Placed setup WNS, SS, func | within 47 ps | +11.7 ps | 1f55f49, r8 placement |
| Global-route overflow | none | 0 (24.0% use) | 1f55f49, r8 |
| Router DRC markers, antennas | none | 0, 0 | 1f55f49, r8 |
| Setup / hold, sign-off, both modes, all corners | closed | +11.4 ps (SS) / +0.5 ps (FF), pass | 1f55f49, signoff-r8 |
| rtl, lvs, drc, equiv, gatesim, routing | pass | pass | 1f55f49, signoff-r8 |
| Slew, all pins, every corner | at most 320 ps | pass (electrical 13 of 13) | 1f55f49, signoff-r8 |
| Register clock pin slew, TT | at most 60 ps | pass (clocks 13 of 13) | 1f55f49, signoff-r8 |
| Insertion delay core / control, slow | 350 / 420 ps | **377.6** / 332.2 ps latest (325.9 / 325.5 mean) | 1f55f49, r8 make signoff (own checks) |
| Skew, slow / typical / fast | 80 ps | **109.3** / 74.7 / 65.2 ps (core) | 1f55f49, r8 make signoff (own checks) |
| SLVT share | at most 28% | 0.31% | 1f55f49, r8 make signoff (own checks) |
| Static IR drop at 1.25 x full load | at most 3% | VDD 1.76%, VSS 2.10%; sign-off ir passes | 1f55f49, r8 make signoff (own checks); signoff-r8 |
| Idle / quarter-load standard-cell power | 15% / 40% of full load | 10.5% / **47.3%** | 1f55f49, r8 make signoff (own checks) |
| Macro enable rate at quarter load | at most 30% | 19.4% (none at idle) | 1f55f49, r8 make signoff (own checks) |
| Sign-off power, workload | figure only | 75.564 mW | 1f55f49, signoff-r8 |
| View check (LEF, models against flat timing) | pass | 159 of 159 items | 1f55f49, r8 make view-check |

Figures in bold miss their limits. Runs and their records are in runs/
(runs.csv holds the table of runs, clock_structure.rst the clock structure
and the routed runs r5 to r7, eco.rst the ECO stages and trials,
power_tree.rst and power_breakdown.rst the power by group,
unit_enables.rst a trial of unit enables from work in the cycle, views.rst
the hand-off views, signoff_r6.rst, signoff_r7.rst and signoff_r8.rst the
sign-off runs, r8 being the release run; signoff.csv the recorded sign-off
figures, from r7, which r8 matched within every bound).

Known weaknesses that are listed and not fixed:

- The workload figure of 800 uses a geometric spray of each source's
  sequence (mean displacement about 1.6). With displacement drawn uniformly
  up to 15, the ingress stall of the 16-slot window lowers it to about 680.
- Hold closes by 0.5 ps at FF, and only through the ECO stage's clock-cell
  swaps: the routed quadrant buffers of the core tree differ by up to 20 ps
  of wire delay at FF, which the hold margin of global routing (15 ps) did
  not cover, and the scan hops between quadrants have no data cell to slow.
- The core tree misses its insertion and skew limits at the slow corner
  (377.6 ps, 109.3 ps on r7 and r8; 360.4 and 92.1 ps before the clock
  swaps on r6): the tree above the unit gate copies is not balanced, two
  gate levels sit below it, and the swapped clock cells slow down by more
  at the slow corner than at the fast one (runs/clock_structure.rst). A
  trial ECO stage that answers hold at the launching registers and makes
  the latest sinks' clock cells faster reached 352.9 ps and 84.6 ps with
  setup +4.3 ps (trial s13, runs/eco.rst); it is not in make.
- In release 1.0 the unit enables follow unit occupancy, so at quarter load
  the unit gates are open in nearly every cycle (91% to 97% of edges) and
  quarter-load power misses 40%. Main now forms them from the work in the
  cycle, and with the quarter-load RTL changes and the tree stage of
  release 1.1 quarter load reads 41.0% of full load at the tree stage
  (runs/tree_release_1_1.rst, trial m2t20), still over the aim of 37%.
- The cell-insertion ECO (flow/eco.tcl) is not a make stage: its detailed
  route of the changed nets stopped on a pin without an access point at 20%
  of the first iteration (runs/eco.rst).
- The timing models carry no OCV and model the clock pins with an ideal
  edge (runs/views.rst).
- The sequence into and out of shift (clocks stopped or both resets held
  while test_mode changes, both resets after shift) is stated in the
  Specification, section 11, but no test covers it, because the locked
  testbench holds test_mode and scan_en for a whole run (design review,
  finding 29).
- Mutants that only widen an enable survive the locked testbench on main:
  en_egress stuck at 1 and the CAM choice flag cam_ok_q stuck at 0 (run
  signoff-func-m2). Only the power check would see them.

## Test

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/rrwc.toml --only lock,design,bench,mutants,coverage`,
then the flow through placement (`make ci-flow`: synthesis, floorplan, power
grid, placement, each stopping on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the floorplan and
scan rule check (`make check-floorplan`), the placed timing report and
`signoff run signoff/rrwc.toml --early` on the placed database.

Other targets: `make synth floorplan pdn place` (stages, database in
build/flow after each), `make cts global-route route finish views` (back end
and hand-off views in build/flow/views), `make signoff` (every stage, then the
whole `signoff run signoff/rrwc.toml` and the own checks of
`make signoff-scripts`; it fails if either fails), `make model` (the two
Murphi models, outside CI), `make picture` and `make picture-routed`.

Each stage reruns when the content of its inputs changes, not their dates.
Run stages from a copy of the sources if the checkout is edited meanwhile:
OpenROAD reads a script as it runs it.

## Tools

- `signoff`, the installed sign-off command: the project's sign-off. Only its
  SIGNOFF PASS counts as signed off.
- Yosys with read_slang, OpenROAD, Verilator 5, KLayout's Python module, and
  rumur (Debian package, for `make model` only).
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`
  (cells, fakeram_256x128, technology LEF and RC settings), read in place;
  run-time copies go under build/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `rrwc` |
| tb/ | top-level testbench and its reference model package |
| model/ | Murphi models of the ordering protocol |
| constraints/ | SDC for func, shift and the flow's merged mode |
| flow/ | Tcl flow stages and settings, back-end make rules |
| scripts/ | floorplan rule check, own sign-off scripts, layout picture |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, review table |
| runs/ | table of runs and a record of each deciding run |
