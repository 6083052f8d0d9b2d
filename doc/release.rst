=================
rrwc Release 1.1
=================

1 Content
=========

Release 1.1 hands the rrwc block to chip integration as a flat hardened
block of 200.88 x 266.76 um in ASAP7 at 1.06 GHz. It contains the RTL and its
testbench, the constraints of the func and shift modes, the flow scripts that
rebuild the layout from the RTL, and the hand-off views built from the final
database. The integration notes give the figures that the chip needs from the
views.

2 Views and How They Are Built
==============================

The views are built from a clean checkout with the installed tools and the
ASAP7 platform of OpenROAD-flow-scripts:

.. code-block:: sh

   make finish views
   make view-check

The first command runs every stage from synthesis to the final database and
GDS, then writes the views into ``build/flow/views``. The second compares the
LEF and the Liberty models with the database and times a small harness with
each model against the same paths flat on the netlist and SPEF. Table 1 lists
the release's views.

.. table:: Table 1. Views of release 1.1

   ===========================  =================================================
   File                         Content
   ===========================  =================================================
   6_final.gds                  layout (the SRAM cells are empty, as in the kit)
   rrwc.lef                     abstract with supply pins on M8 and M9
   rrwc_slow.lib                timing model at SS (0.63 V, 100 C), late
   rrwc_typical.lib             timing model at TT, late
   rrwc_fast.lib                timing model at FF, late
   rrwc_{slow,typical,fast}     early timing models (clock-to-output from the
   _early.lib                   earliest arrival), read with -min
   rrwc.v, rrwc_physical.v      final netlist without and with fill and tap
   rrwc_{slow,typical,fast}     parasitics
   .spef
   rrwc_func.sdc,               constraints of each mode
   rrwc_shift.sdc
   ===========================  =================================================

Power and drop tables per workload are written by ``scripts/workload_table.py``
from the own checks' power and drop runs (``make signoff-scripts``).

3 Sign-off Runs
===============

The release is built from the database of one run of ``make signoff``, which
gives the verdict of the installed sign-off command and of the own checks.
Table 2 names the runs.

.. table:: Table 2. Runs of the release

   =========================  ===============================  =====================================
   Run                        Commit                           Verdict
   =========================  ===============================  =====================================
   Release layout (r9)        6003fc3, clean clone, empty      synthesis to the finish stage rebuilt
                              build folder                     by make signoff; detailed route 0
                                                               markers after 22 passes
   ECO stage and views (r9)   87207e7, same clone and build    ECO stage, views and own checks
                                                               redone by make signoff
   Sign-off and record        87207e7                          SIGNOFF PASS, 27 checks passed;
   (signoff-r9-record)                                         figures written to runs/signoff.csv
   Release bars               b1b2726, worktree beside the     SIGNOFF PASS with the release
   (signoff-r9-release)       lock, on r9's build              bars, 29 checks passed, lock and
                                                               record included
   Own checks (r9)            87207e7                          8 of 8 pass
   View check (r9)            87207e7                          159 of 159 items pass
   =========================  ===============================  =====================================

Release 1.1 is built by run r9, whose record is runs/signoff_r9.rst. Run r9
started as one ``make signoff`` of commit 6003fc3 from a clean clone whose
build link pointed at an empty folder. After the finish stage the clone was
brought to commit 87207e7, which changes only the ECO stage, and make redid
the ECO stage, the views and the sign-off on the same build. The make
target's own ``signoff run`` was stopped by the out-of-memory killer when a
second run with ``--record`` was started beside it; the verdict is that of
the record run. Sign-off setup slack is +5.6 ps at SS and hold slack +4.7 ps
at FF; the sign-off power of the workload is 73.448 mW. The lock check reads
N/A in the clone and is judged in the release-bar run.

4 Pending Items
===============

Sign-off has no open item, and signoff/pending holds no row. The two own
checks that release 1.0 missed pass on run r9: the core tree reaches
319.1 ps at SS (limit 350 ps) with 68.9 ps of skew (limit 80 ps), and
quarter-load standard-cell power is 38.9% of the full-load 41.6 mW (limit
40%).

5 Known Weaknesses
==================

* Setup slack is +5.6 ps at SS and hold slack +4.7 ps at FF after the ECO
  stage's threshold swaps (132 cells); before them the link ports to the
  flit buffer missed setup by up to 77.3 ps behind hold chains of global
  route.
* The block carries 8,163 hold buffers, which switch at full load as well;
  the quarter-load ratio is taken against that full load.
* Run r9 built the stages up to the finish at commit 6003fc3 and the rest at
  87207e7; no single clean clone of 87207e7 has run every stage.
* The timing models carry no OCV and model the clock pins with an ideal edge
  (Integration, section 9).
* Power, drop and SRAM timing at SS and FF rest on the SRAM's typical-only
  model and are estimates.
* The LEF has no antenna values for the signal pins.
* The planned size of about 50,000 instances was an estimate; the corrected
  planned size is about 74,000 (Specification, section 14.1).

6 Next Release
==============

The RTL after release 1.1 mends the held stores' write credits and two
unknown values after reset, and keeps full line addresses in the write
tracker, which meets the peak rate with store and load lines at random
(runs/rtl_after_1_1.rst). Its layout run r12 (runs/signoff_r12.rst) is
signed off: after the slew stage of commit 3464fb0, the sign-off command
gave SIGNOFF PASS with 28 checks passed (run signoff-r12-slew). ``make
view-check`` passed 159 of 159 items on its views. The release bars
(``signoff run --release``) have not been run on it, so release 1.1 stays
the last release, and it does not carry these fixes.
