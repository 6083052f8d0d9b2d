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

The picture shows the final layout of run r9, the release run of 1.1,
with its cells coloured by
unit, the ten SRAMs and the pins by interface, drawn from
build/flow/6_final.odb by `make picture-routed`; the power grid, fill and tap
cells are left out. The SRAM rows stand along the north and south edges; the
link enters on the west edge and AXI4 leaves on the east edge.

## Status

**Release 1.1 is built by run r9 and signed off; release 1.0 stays commit
1f55f49.** Release 1.1 keeps the function, outline and limits of 1.0 and
meets the two targets that 1.0 missed: the core clock's insertion and skew
at the slow corner, and quarter-load power. Run r9 was one `make signoff`
from a clean clone of commit 6003fc3 with an empty build folder through the
finish stage; the clone was then brought to commit 87207e7, which changes
only the ECO stage, and make redid the ECO stage, the views and the
sign-off on the same build (runs/signoff_r9.rst). The sign-off command gave
**SIGNOFF PASS** with 27 checks passed (run signoff-r9-record, which also
wrote runs/signoff.csv), and the own checks passed 8 of 8. The make
target's own `signoff run` was stopped by the out-of-memory killer when the
record run was started beside it, so that target exited with status 2; the
verdict above is the record run's on the same build. `signoff run
signoff/rrwc.toml --release` on that build, in a worktree of commit b1b2726
beside the locked copy, gave SIGNOFF PASS with 29 checks passed, lock and
record included (run signoff-r9-release).

Changes since release 1.0, each with its record:

- RTL after freeze: the unit enables are formed from the work in each
  cycle (commit e9b0bcb, runs/unit_enables.rst), and four changes for
  quarter-load power (commit 7a68cfd, runs/power_quarter.rst): the flit
  buffer on the unpack clock with the link valid in its request, held
  combiner selects, register gates for the free-running groups and
  clear-only flags on the free-running clock. The locked testbench passes
  17 of 17 items, coverage 3 of 3 and mutants 2 of 2.
- The tree stage balances the trunk and the arrival window of the gate
  copies, types every clock net as a clock net so that the estimate
  matches routing, and uses SLVT clock gates with register gate copies of
  up to 24 registers (runs/tree_release_1_1.rst, runs/clock_drift_r8.rst).
- Hold is closed before detailed routing (commit 6003fc3,
  runs/tree_release_1_1.rst section 7): the scan chains are reordered by
  clock net after the trees, SRAM clock pins keep their lead in the arrival
  window, and hold repair keeps 5 ps at the tree stage and at global route,
  where the clock wires are derated 25% beyond the constraints' derates.
- The ECO stage no longer slows clock cells for hold; a hold miss with no
  data cell left to slow takes the slower twin of its launching register
  (commit 87207e7, runs/eco.rst).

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

In release 1.0, two of the own checks of the same make target miss their
limits. clock_slow reads 377.6 ps for the latest core sink against 350 ps
and 109.3 ps of skew against 80 ps at SS, and power_modes reads 47.3% of
full-load standard-cell power at quarter load against 40%. Release 1.1 meets both. The own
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
| sustained_ops_per_kcycle | at least 800 | 800 | 6003fc3/87207e7, signoff-r9-record bench (workload) |
| peak_ops_per_kcycle | at least 1000 | 1000 | 6003fc3/87207e7, signoff-r9-record bench (peak) |
| store_latency_cycles | at most 13 | 9 | 6003fc3/87207e7, signoff-r9-record bench (latency) |
| Bench runs | all pass | 17 of 17 items | 6003fc3/87207e7, signoff-r9-record |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | 6003fc3/87207e7, signoff-r9-record mutants |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 6003fc3/87207e7, signoff-r9-record coverage |
| Size, instances with macros | about 74,000 (corrected plan) | 74,588 synthesized; 69,274 cells without buffers and ties at sign-off | 6003fc3/87207e7, signoff-r9-record (size) |
| Placed setup WNS, SS, func | within 47 ps | +17.7 ps | 6003fc3, r9 placement |
| Global-route overflow | none | 0 (23.75% use) | 6003fc3, r9 |
| Router DRC markers, antennas | none | 0, 0 | 6003fc3, r9; signoff-r9-record routing |
| Setup / hold, sign-off, both modes, all corners | closed | +5.6 ps (SS) / +4.7 ps (FF), pass | 6003fc3/87207e7, signoff-r9-record |
| rtl, lvs, drc, equiv, gatesim, routing | pass | pass | 6003fc3/87207e7, signoff-r9-record |
| Slew, all pins, every corner | at most 320 ps | pass, worst 307.5 ps (electrical 13 of 13) | 6003fc3/87207e7, signoff-r9-record |
| Register clock pin slew, TT | at most 60 ps | 52.0 ps (clocks 13 of 13) | 6003fc3/87207e7, signoff-r9-record |
| Insertion delay core / control, slow | 350 / 420 ps | 319.1 / 280.0 ps latest (287.8 / 276.9 mean) | 6003fc3/87207e7, r9 make signoff (own checks) |
| Skew, slow / typical / fast | 80 ps | 68.9 / 56.7 / 53.1 ps (core) | 6003fc3/87207e7, r9 make signoff (own checks) |
| SLVT share | at most 28% | 2.97% | 6003fc3/87207e7, r9 make signoff (own checks) |
| Static IR drop at 1.25 x full load | at most 3% | VDD 1.79%, VSS 1.59%; sign-off ir passes | 6003fc3/87207e7, r9 make signoff (own checks); signoff-r9-record |
| Idle / quarter-load standard-cell power | 15% / 40% of full load | 9.7% / 38.9% of 41.6 mW | 6003fc3/87207e7, r9 make signoff (own checks) |
| Macro enable rate at quarter load | at most 30% | 19.4% (none at idle) | 6003fc3/87207e7, r9 make signoff (own checks) |
| Sign-off power, workload | figure only | 73.448 mW | 6003fc3/87207e7, signoff-r9-record |
| View check (LEF, models against flat timing) | pass | 159 of 159 items | 87207e7, r9 make view-check |

Every figure in the table meets its limit. Runs and their records are in
runs/ (runs.csv holds the table of runs, clock_structure.rst the clock
structure and the routed runs r5 to r7, tree_release_1_1.rst the tree stage
and hold closure of release 1.1, eco.rst the ECO stages and trials,
power_tree.rst, power_breakdown.rst and power_quarter.rst the power by group
and the quarter-load changes, unit_enables.rst the unit enables, views.rst
the hand-off views, signoff_r6.rst to signoff_r9.rst the sign-off runs, r8
being the release run of 1.0 and r9 that of 1.1; signoff.csv the recorded
sign-off figures, from r9).

Known weaknesses that are listed and not fixed:

- The workload figure of 800 uses a geometric spray of each source's
  sequence (mean displacement about 1.6). With displacement drawn uniformly
  up to 15, the ingress stall of the 16-slot window lowers it to about 680.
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
- Hold repair at global route times the clock wires 25% early and late
  beyond the constraints' derates. A path from an input port shares no
  clock path with the port budget's reference pin, so the link ports to
  the flit buffer took chains of up to seven BUFx2, which routing spread
  out; setup after routing was -77.3 ps, with 49 of the 51 failing endpoints
  on these paths, and the ECO
  stage's faster twins brought it to +5.6 ps at sign-off (runs/eco.rst).
  Release 1.1 carries 8,163 hold buffers, which also switch at full load.
- Setup slack at sign-off is +5.6 ps at SS and hold slack +4.7 ps at FF,
  both after the ECO stage's threshold swaps (132 cells), and the worst
  data-pin slew is 307.5 ps against 320 ps (a scan flop's SE pin).
- The scan chains are reordered by clock net after the trees, which took
  them from 40,000 to 84,000 um from flop to flop (runs/tree_release_1_1.rst).
- Run r9 built the stages up to the finish at commit 6003fc3 and the ECO
  stage and later at 87207e7 in one build folder, and the make target's own
  sign-off run was stopped by the out-of-memory killer; the verdict is that
  of the separate record run on the same build (runs/signoff_r9.rst).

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
