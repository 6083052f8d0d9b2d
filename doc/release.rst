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
   Release layout (r8)    1f55f49, clean clone, empty      every stage rebuilt by make signoff,
                          build folder                     3 h 53 min; detailed route 0 markers
   Sign-off (signoff-r8)  1f55f49                          SIGNOFF PASS, 28 checks passed
   Release bars           1f55f49, main checkout on r8's   SIGNOFF PASS with the release
                          build (signoff-r8-release)       bars, 29 checks passed
   Own checks (r8)        1f55f49                          6 of 8 pass; clock_slow and
                                                           power_modes fail (section 4)
   View check (r8)        1f55f49                          159 of 159 items pass
   =====================  ===============================  =====================================

Release 1.0 is commit 1f55f49. Run r8 is one ``make signoff`` of that commit
from a clean clone whose build link pointed at an empty folder; its record is
runs/signoff_r8.rst. Sign-off setup slack is +11.4 ps at SS and hold slack
+0.5 ps at FF (+5.2 ps at TT) in both modes; the sign-off power of the
workload is 75.564 mW. r8 rebuilt the same final DEF, netlist and LEF as
run r7. The lock check, which reads N/A in the clone (there is no locked
copy beside it to compare with), passed in the release-bar run.

4 Pending Items
===============

Sign-off has no open item. Two own checks of the release run miss their
limits and stand in signoff/pending with their figures, causes and
attempts: the core tree's latest sink and skew at the slow corner (377.6 ps
against 350 ps, 109.3 ps against 80 ps) and quarter-load standard-cell
power (47.3% of full load against 40%). They are not signed off.

5 Known Weaknesses
==================

* The own checks clock_slow and power_modes fail (section 4).
* Hold closes by 0.5 ps at FF on run r8, through clock-cell threshold swaps
  of the ECO stage on the launch branches of scan hops between quadrants of
  the core tree.
* The core tree reaches 377.6 ps at SS against the 350 ps insertion limit,
  with 109.3 ps of skew at SS against 80 ps (run r8).
* Quarter-load standard-cell power is 47.3% of full load against 40% (run r8);
  idle is 10.5% against 15%.
* The timing models carry no OCV and model the clock pins with an ideal edge
  (Integration, section 9).
* Power, drop and SRAM timing at SS and FF rest on the SRAM's typical-only
  model and are estimates.
* The LEF has no antenna values for the signal pins.
* The planned size of about 50,000 instances was an estimate; the corrected
  planned size is about 74,000 (Specification, section 14.1).
