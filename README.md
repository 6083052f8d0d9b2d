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

The picture shows the final layout of run r6 with its cells coloured by
unit, the ten SRAMs and the pins by interface, drawn from
build/flow/6_final.odb by `make picture-routed`; the power grid, fill and tap
cells are left out. The SRAM rows stand along the north and south edges; the
link enters on the west edge and AXI4 leaves on the east edge.

## Status

The block is **not signed off**, and no release has been made. The latest
routed block is that of run r6: one `make signoff` from a clean clone of
commit c8f7c38 with an empty build folder, which rebuilt every stage from
synthesis to the ECO stage and the views (3 h 13 min), then ran the sign-off
command (run signoff-r6) beside the own checks (3 h 51 min in all). The
sign-off command ended in **SIGNOFF FAIL** with 26 checks passed, one failed
and one open:

- slack fails: setup -7.0 ps at SS on one split clock gate's enable, hold
  -16.0 ps at FF and -4.3 ps at TT on scan hops whose capture register is
  clocked 62 ps after its launch register behind one routed quadrant buffer
  (runs/clock_structure.rst, runs/eco.rst);
- record is open: runs/signoff.csv still holds run r5's figures, and r6 was
  not recorded because it fails slack.

electrical and clocks, which failed on r5 (117 test-enable pins over the slew
limit, 5 register clock pins over 60 ps at TT), pass on r6: the tree stage
now buffers the gate SE pins as trees and halves gate copies whose sinks
span more than 45 um. The own checks of the same make target pass
scan_shift, reset_x, clock_typical, clock_fast, vt_share and ir_drop, and
fail clock_slow (360.4 ps latest, 92.1 ps skew) and power_modes (quarter
load 47.3%). Every miss stands in signoff/pending with its figure, cause and
the attempts made. The previous routed block, r5, reached sign-off setup
+15.1 ps and hold +2.6 ps with the slew misses above (runs signoff-r5 and
signoff-r5b).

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
  changes no wire (flow/eco_swap.tcl, runs/eco.rst). On r5 it took setup
  from -12.9 to +15.9 ps and hold from -8.1 to +2.6 ps with 39 swaps; on r6
  it took setup from -11.4 to -7.0 ps and left hold at -16.0 ps.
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
| sustained_ops_per_kcycle | at least 800 | 800 | c8f7c38, signoff-r6 bench (workload) |
| peak_ops_per_kcycle | at least 1000 | 1000 | c8f7c38, signoff-r6 bench (peak) |
| store_latency_cycles | at most 13 | 9 | c8f7c38, signoff-r6 bench (latency) |
| Bench runs | all pass | 17 of 17 items | c8f7c38, signoff-r6 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | pass (2 of 2 items) | c8f7c38, signoff-r6 mutants |
| Coverage, lines / branches | 90% / 90% | pass (3 of 3 items) | c8f7c38, signoff-r6 coverage |
| Size, instances with macros | about 74,000 (corrected plan) | 74,098 synthesized; 101,265 after repair | c8f7c38, signoff-r6 (size); r6 global route |
| Placed setup WNS, SS, func | within 47 ps | +11.7 ps | c8f7c38, r6 placement (same netlist and placement as place-n2) |
| Global-route overflow | none | 0 (24.0% use) | c8f7c38, r6 |
| Router DRC markers, antennas | none | 0, 0 | c8f7c38, r6 |
| Setup / hold, sign-off, both modes, all corners | closed | -7.0 ps (SS) / -16.0 ps (FF), fail (pending) | c8f7c38, signoff-r6 |
| rtl, lvs, drc, equiv, gatesim, routing | pass | pass | c8f7c38, signoff-r6 |
| Slew, all pins, every corner | at most 320 ps | pass (electrical 13 of 13) | c8f7c38, signoff-r6 |
| Register clock pin slew, TT | at most 60 ps | pass (clocks 13 of 13) | c8f7c38, signoff-r6 |
| Insertion delay core / control, slow | 350 / 420 ps | 360.4 / 332.2 ps latest (323.9 / 325.5 mean) | c8f7c38, r6 make signoff (own checks) |
| Skew, slow / typical / fast | 80 ps | 92.1 / 73.8 / 65.3 ps (core) | c8f7c38, r6 make signoff (own checks) |
| SLVT share | at most 28% | 0.31% | c8f7c38, r6 make signoff (own checks) |
| Static IR drop at 1.25 x full load | at most 3% | VDD 1.76%, VSS 2.10%; sign-off ir passes | c8f7c38, r6 make signoff (own checks); signoff-r6 |
| Idle / quarter-load standard-cell power | 15% / 40% of full load | 10.5% / 47.3% | c8f7c38, r6 make signoff (own checks) |
| Macro enable rate at quarter load | at most 30% | 19.4% (none at idle) | c8f7c38, r6 make signoff (own checks) |
| Sign-off power, workload | figure only | 75.581 mW | c8f7c38, signoff-r6 |
| View check (LEF, models against flat timing) | pass | 121 of 153 items; output hold 10.6 to 28.4 ps off, lnk_data[0] input 14.4 to 18.8 ps off (pending) | c8f7c38, r6 make view-check |

The own checks of r6's make signoff pass scan_shift, reset_x, clock_typical,
clock_fast, vt_share and ir_drop and fail clock_slow and power_modes. Runs
and their records are in runs/ (runs.csv holds the table of runs,
clock_structure.rst the clock structure and the routed runs r5 and r6,
eco.rst the ECO stages, power_tree.rst and power_breakdown.rst the power by
group, unit_enables.rst a trial of unit enables from work in the cycle,
views.rst the hand-off views, signoff_r6.rst the clean-checkout make signoff of r6; signoff.csv the recorded sign-off figures).

Known weaknesses that are listed and not fixed:

- The workload figure of 800 uses a geometric spray of each source's
  sequence (mean displacement about 1.6). With displacement drawn uniformly
  up to 15, the ingress stall of the 16-slot window lowers it to about 680.
- Sign-off slack fails on r6 (setup -7.0 ps, hold -16.0 ps at FF). The
  shared enable of each split register gate is built by repair as a chain of
  buffers across its copies, and the routed quadrant buffers of the core
  tree differ by up to 32 ps at FF, which the hold margin of global routing
  did not cover. The threshold-swap ECO cannot mend either: both need
  buffers.
- The core tree misses its insertion and skew limits at the slow corner
  (360.4 ps, 92.1 ps): the tree above the unit gate copies is not balanced,
  and two gate levels sit below it (runs/clock_structure.rst).
- The unit enables follow unit occupancy, so at quarter load the unit gates
  are open in nearly every cycle (91% to 97% of edges) and quarter-load power
  misses 40%. Enables from work in the cycle reached 41.8% at the tree stage
  on a trial that is not in the main line (runs/unit_enables.rst).
- The cell-insertion ECO (flow/eco.tcl) is not a make stage: the detailed
  router needs 23 GB or more even for 135 nets (runs/eco.rst).
- Survivors of the mutant draw are clock enables held on and reads whose data
  nothing uses, which no port shows.
- The OpenSTA timing models hold one clock-to-output arc per output, so
  output hold read from a model differs from flat timing by more than 10 ps,
  and their input checks take an ideal edge at the pin, which lnk_data[0]'s
  port wire puts 14.4 to 18.8 ps off at SS on r6 (runs/views.rst; both
  listed in signoff/pending).
- One clean-checkout `make signoff` has been run (r6, commit c8f7c38). Later
  commits change records and documents only, not the inputs of any stage.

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
