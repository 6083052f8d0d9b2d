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

No release run has been made. The latest complete run is r6: one ``make
signoff`` from a clean clone of commit c8f7c38 with an empty build folder.
Its sign-off run (signoff-r6) ended in SIGNOFF FAIL with 26 checks passed,
slack failed (setup -7.0 ps at SS, hold -16.0 ps at FF) and record open
(runs/signoff.csv holds run r5's figures). Its own checks fail clock_slow and
power_modes, and its view check is recorded in runs/views.rst. The earlier
routed run r5 (commit 5cb2e1b) met slack (+15.1 ps setup, +2.6 ps hold) and
failed electrical and clocks on slew, which r6 passes.

4 Pending Items
===============

Every item that sign-off or an own check does not pass stands in
signoff/pending with its figure and cause. On the layout of run r6 these are
sign-off slack (setup and hold), the record of figures, the core tree's
insertion delay and skew at the slow corner and quarter-load power. The list
at the release is to be taken from the release run.

5 Known Weaknesses
==================

* The block is not signed off (section 4).
* Sign-off slack fails on run r6: setup -7.0 ps at SS on one split clock
  gate's enable, hold -16.0 ps at FF on scan hops under a routed quadrant
  buffer of the core tree.
* The core tree reaches 360.4 ps at SS against the 350 ps insertion limit,
  with 92.1 ps of skew at SS against 80 ps (run r6).
* Quarter-load standard-cell power is 47.3% of full load against 40% (run r6);
  idle is 10.5% against 15%.
* The timing models carry no OCV, and each output has one clock-to-output arc
  taken from the latest arrival. The view check of run r6 measures output
  hold up to 28.4 ps later than flat timing at SS, and lnk_data[0]'s input
  checks 14.4 to 18.8 ps off (Integration, section 9).
* Power, drop and SRAM timing at SS and FF rest on the SRAM's typical-only
  model and are estimates.
* The LEF has no antenna values for the signal pins.
* The planned size of about 50,000 instances was an estimate; the corrected
  planned size is about 74,000 (Specification, section 14.1).
