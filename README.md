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

The picture shows the final layout of run r12, the run of the current design,
with its cells coloured by
unit, the ten SRAMs and the pins by interface, drawn from
build/flow/6_final.odb by `make picture-routed`; the power grid, fill and tap
cells are left out. The SRAM rows stand along the north and south edges; the
link enters on the west edge and AXI4 leaves on the east edge.

## Status

**The design at this commit is laid out by run r12 and signed off: the
sign-off command gave SIGNOFF PASS (run signoff-r12-slew, commit 3464fb0).**
Run r12 was one `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
commit e6e2323 with an empty build folder through the finish stage. The
clone was then brought to commit f29cbdc (ECO stage) and to commit 3464fb0
(slew stage), and make redid the changed stages, the views and the sign-off
on the same build each time (runs/signoff_r12.rst). The sign-off at f29cbdc
failed only the 320 ps slew limit, on 29 SE pins of one scan-enable net of
51 loads (worst 345.5 ps at SS). The slew stage of commit 3464fb0 splits the
five nets over 290 ps at SS between 17 copies of their drivers and routes
those nets again (0 router markers); the sign-off then passed with
28 checks passed, setup +8.9 ps at SS and hold +4.7 ps at FF, and
wrote runs/signoff.csv. The release bars (`signoff run --release`) were not
run on this layout, so release 1.1 stays the last release.

The changes since release 1.1 keep its outline, limits and interface. The RTL
mends three faults found after 1.1 and meets the peak rate with store and
load lines drawn at random (runs/rtl_after_1_1.rst):

- A held store returns its write credit at the hold, and its release takes
  one again (commit 500c85c). Held stores kept their credits before, so
  three of them slowed another source's stream to 556 operations per 1000
  cycles and eight stopped every pick. The locked testbench's hazards run
  now passes both cases.
- cam_used_q takes the reset (commit 500c85c), and the scheduler's lookahead
  reads a slot's load flag only where the slot is present (commit 642b10e).
  A four-state simulation with traffic after reset made the AXI4 valids
  unknown before; the reset_x own check now sends that traffic and passes.
- The write tracker keeps each outstanding write's full line, and only the
  AR-queue head is compared with it, from a register of its own (commits
  620bbd9 and 11399d6). A load waits only for older writes to its own line,
  and the peak run reaches 1000 operations per 1000 cycles, against 403.5
  with the 6-bit line hashes. The tracker adds 4,068 flops, and the netlist
  has 84,421 instances at synthesis.
- The Murphi models follow the new credit rule and the line tracker
  (doc/protocol_model.rst), and the Specification and Interface state the
  reset-entry lag at the ports, the store and load latencies as counted, and
  the rules for a store reaching a timed-out line, RESP_ERRORS and an
  AXI4-Lite write without wstrb[0].

Release 1.1 is commit ede596c, built by run r9 (runs/signoff_r9.rst), and
release 1.0 is commit 1f55f49, built by run r8 (runs/signoff_r8.rst). Both
were signed off with SIGNOFF PASS and the release bars, and release 1.1 stays
the last release made; neither has the fixes above.

RTL freeze: the RTL was frozen at commit f288ed7, and the outline, 200.88 x
266.76 um, comes from 54% utilization of the frozen netlist with scan flops
plus macros (Specification, section 12.1). The RTL has changed since for
quarter-load power (commits d7cddcf, e9b0bcb and 7a68cfd) and for the faults
and the peak rate above, each with a reason from a report, a review or a
failing test. The current netlist takes 58% of the core at the floorplan.

The table below compares the targets with the measured figures. Each figure
names its commit and run.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| sustained_ops_per_kcycle | at least 800 | 800 | e6e2323/3464fb0, signoff-r12-slew bench (workload) |
| peak_ops_per_kcycle | at least 1000 | 1000, store and load lines at random | e6e2323/3464fb0, signoff-r12-slew bench (peak) |
| store_latency_cycles | at most 13 | 9 | e6e2323/3464fb0, signoff-r12-slew bench (latency) |
| Bench runs | all pass | 17 of 17 items | e6e2323/3464fb0, signoff-r12-slew |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | e6e2323/3464fb0, signoff-r12-slew mutants |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | e6e2323/3464fb0, signoff-r12-slew coverage |
| Size, instances with macros | about 74,000 (corrected plan), at most 100,000 | 84,421 synthesized | e6e2323, r12 synthesis; e6e2323/3464fb0, signoff-r12-slew size |
| Placed setup WNS, SS, func | within 47 ps | -4.5 ps (one endpoint, ideal clocks) | e6e2323, r12 placement |
| Global-route overflow | none | 0 (27.98% use) | e6e2323, r12 |
| Router DRC markers, antennas | none | 0 after 22 passes, 0 antenna violations | e6e2323, r12 |
| Setup / hold, sign-off, both modes, all corners | closed | +8.9 ps (SS) / +4.7 ps (FF), pass (slack 36 of 36) | e6e2323/3464fb0, signoff-r12-slew |
| rtl, lvs, drc, equiv, gatesim, routing | pass | pass (rtl 7 of 7, lvs 7 of 7, drc 3 of 3, equiv 6 of 6, gatesim 24 of 24, routing 6 of 6) | e6e2323/3464fb0, signoff-r12-slew |
| Slew, all pins, every corner | at most 320 ps | 0 pins over; worst 287.6 ps at SS (an SE pin of u_order.u_window), 283.4 ps at FF, 277.1 ps at TT (electrical 13 of 13) | e6e2323/3464fb0, signoff-r12-slew electrical |
| Register clock pin slew, TT | at most 60 ps | 48.9 ps (clocks 13 of 13) | e6e2323/3464fb0, signoff-r12-slew clocks |
| Insertion delay core / control, slow | 350 / 420 ps | 306.8 / 263.1 ps latest (276.4 / 259.8 mean) | e6e2323/3464fb0, r12 make signoff (own checks) |
| Skew, slow / typical / fast | 80 ps | 68.5 / 58.7 / 53.9 ps (core) | e6e2323/3464fb0, r12 make signoff (own checks) |
| SLVT share | at most 28% | 3.01% | e6e2323/3464fb0, r12 make signoff (own checks) |
| Static IR drop at 1.25 x full load | at most 3% | VDD 1.85%, VSS 1.65%; sign-off ir passes (1.72% at workload power) | e6e2323/3464fb0, r12 make signoff (own checks) |
| Idle / quarter-load standard-cell power | 15% / 40% of full load | 9.8% / 39.0% of 43.6 mW | e6e2323/3464fb0, r12 make signoff (own checks) |
| Macro enable rate at quarter load | at most 30% | 19.4% (none at idle) | e6e2323/3464fb0, r12 make signoff (own checks) |
| Sign-off power, workload | figure only | 75.498 mW | e6e2323/3464fb0, signoff-r12-slew |
| View check (LEF, models against flat timing) | pass | 159 of 159 items | 3464fb0, r12 make view-check |
| Four-state outputs after reset, idle and with traffic | all known | 11 of 11 outputs, 200 idle and 800 traffic cycles | e6e2323/3464fb0, r12 make signoff (own checks, reset_x) |

Every figure in the table meets its limit. Runs and their records are in
runs/ (runs.csv holds the table of runs, clock_structure.rst the clock
structure and the routed runs r5 to r7, tree_release_1_1.rst the tree stage
and hold closure of release 1.1, eco.rst the ECO stages and trials,
power_tree.rst, power_breakdown.rst and power_quarter.rst the power by group
and the quarter-load changes, unit_enables.rst the unit enables, views.rst
the hand-off views, rtl_after_1_1.rst the RTL changes after release 1.1,
signoff_r6.rst to signoff_r12.rst the sign-off runs, r8 being the release
run of 1.0, r9 that of 1.1 and r12 the run of the current design;
signoff.csv the recorded sign-off figures).

Known weaknesses that are listed and not fixed:

- The workload figure of 800 uses a geometric spray of each source's
  sequence (mean displacement about 1.6). With displacement drawn uniformly
  up to 15, the ingress stall of the 16-slot window lowers it to about 680.
- The cell-insertion ECO (flow/eco.tcl) is not a make stage: its detailed
  route of the changed nets stopped on a pin without an access point at 20%
  of the first iteration (runs/eco.rst). It and runs/eco_swap_s13.diff stay
  in the tree outside the build and CI. flow/eco.tcl runs at commit 06794c3
  on the routed database of route-r1, and the diff applies to
  flow/eco_swap.tcl of commit 1f55f49 (trial s13 on r6's finished block).
  The layout of run r12 needs neither.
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
  clock path with the port budget's reference pin, so that repair cannot
  close it and keeps adding buffers around it; on run r12 it left -7.2 ps
  on m_axi_awvalid's register for most of its passes. The block carries
  8,678 hold buffers (3,771 from the tree stage), which also switch at full
  load.
- Setup and hold at sign-off rest on the ECO stage's threshold swaps
  (runs/signoff_r12.rst). The stage keeps 16 ps of setup in its own timing,
  because the sign-off read an input path 13 ps worse than the stage did,
  and gives the driver of a net whose loads exceed 300 ps its fastest twin.
- Slew on the routed block rests on the slew stage (flow/eco_slew.tcl), which
  splits each net over 290 ps at SS between copies of its driver after
  routing: placement repair leaves scan-enable and data nets of 36 to 66
  loads on one buffer, which placement parasitics read well under the limit
  and the extracted wires up to 360.1 ps. On r12 its router stopped on
  DRT-1231 (a scan flop's SE pin without an access point, on a net it had
  not changed) until that net was routed again too, so make runs the stage
  up to three times, each try listing the net of such a pin. Its detailed
  route peaked at 46.8 GB of the machine's 48 GB with 8 threads.
- The scan chains are reordered by clock net after the trees, which doubles
  their length from flop to flop (runs/tree_release_1_1.rst).
- Run r12 built the stages up to the finish stage at commit e6e2323. Its
  first sign-off failed slack (-3.2 ps on an input path) and slew (38 SE pins
  of one net over 320 ps), so the ECO stage was changed (commit f29cbdc);
  that sign-off still failed slew (29 pins, 345.5 ps), so the slew stage was
  added (commit 3464fb0). Each time the clone was brought to the new commit
  and make redid the changed stages, the views and the sign-off on the same
  build (runs/signoff_r12.rst). The slew stage's outputs are those of its
  trial with the committed script, taken by make through the stage's stamp;
  no single clean clone of 3464fb0 has run every stage.
- `make -n signoff` starts the sign-off command, because the sign-off
  recipe calls $(MAKE) and make runs such a recipe even with -n.
- The write tracker's AR-queue head still blocks the loads behind it while
  it waits for a write to its own line; the peak run's lines never collide,
  so it does not show this.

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
