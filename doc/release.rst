=================
rrwc Release 1.0
=================

1 Content
=========

Release 1.0 hands the rrwc block to chip integration as a flat hardened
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

.. table:: Table 1. Views of release 1.0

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

   =====================  ===============================  =====================================
   Run                    Commit                           Verdict
   =====================  ===============================  =====================================
   Release layout         to be filled from the release    to be filled from the release run
                          run
   Sign-off               to be filled from the release    to be filled from the release run
                          run
   Own checks             to be filled from the release    to be filled from the release run
                          run
   View check             to be filled from the release    to be filled from the release run
                          run
   =====================  ===============================  =====================================

No release run has been made. The latest run is r7: ``make signoff`` of
commit f2129e5 in the clone and build folder of run r6 (a clean clone of
commit c8f7c38 whose stages up to the finish stage have the same inputs), so
only the ECO stage, the views and sign-off ran again. Its sign-off run
(signoff-r7) passed every check and failed only on the slack and record rows
of the pending list, under which nothing failed; both rows were removed at
commit 4e5ef7e, and ``signoff run signoff/rrwc.toml --record`` of that
commit on the same build ended in SIGNOFF PASS (run signoff-r7r). Setup
slack is +11.4 ps at SS and hold slack +0.5 ps at FF.
Its own checks fail clock_slow and power_modes, and its view check passes
159 of 159 items. The release needs one ``make signoff`` of the release
commit from a clean checkout, followed by ``signoff run signoff/rrwc.toml
--release``.

4 Pending Items
===============

Every item that sign-off or an own check does not pass stands in
signoff/pending with its figure and cause. On the layout of run r7 these are
the core tree's insertion delay and skew at the slow corner and quarter-load
power, both own checks. The list at the release is to be taken from the
release run.

5 Known Weaknesses
==================

* No release run has been made (section 3).
* Hold closes by 0.5 ps at FF on run r7, through clock-cell threshold swaps
  of the ECO stage on the launch branches of scan hops between quadrants of
  the core tree.
* The core tree reaches 377.6 ps at SS against the 350 ps insertion limit,
  with 109.3 ps of skew at SS against 80 ps (run r7).
* Quarter-load standard-cell power is 47.3% of full load against 40% (run r7);
  idle is 10.5% against 15%.
* The timing models carry no OCV and model the clock pins with an ideal edge
  (Integration, section 9).
* Power, drop and SRAM timing at SS and FF rest on the SRAM's typical-only
  model and are estimates.
* The LEF has no antenna values for the signal pins.
* The planned size of about 50,000 instances was an estimate; the corrected
  planned size is about 74,000 (Specification, section 14.1).
