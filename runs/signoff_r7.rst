Sign-off of run r7
==================

Run r7 is ``make signoff`` of commit f2129e5 in the clone and build folder
of run r6 (a clean clone of commit c8f7c38, runs/signoff_r6.rst). Every
stage from synthesis to the finish stage had the same input checksums as in
r6 and was kept. make ran the ECO stage again, now with clock-cell swaps
(runs/eco.rst), then the views, then ``signoff run signoff/rrwc.toml``
(signoff 1.6d, run signoff-r7) beside the own checks. The ECO stage took
33 min, the views 20 min and sign-off 36 min.

Sign-off verdict
----------------

With the pending list of f2129e5, which still held rows for slack and
record, the command ended as follows:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 782 s
           fail pending/*: nothing fails under the pending row rrwc:slack: remove the row
   FAIL  record       20 of 21 items passed, 0 s
           fail pending/*: nothing fails under the pending row rrwc:record: remove the row
   SIGNOFF FAIL rrwc (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed as on r6 (size, structure, design, crossings,
bench 17 of 17, coverage, grid, placement, macros, lvs, equiv, gatesim,
power, electrical 13 of 13, parasitics, corners, drc, mutants, ir, rtl,
exceptions, constrained, clocks 13 of 13, sdc, routing, goals). Slack and
record failed only on their pending rows, since nothing failed under them:
every setup and hold check of both modes at every corner is met, and the 20
figures lie within their bounds of runs/signoff.csv (run r5's record). Both
rows were removed at commit 4e5ef7e. lock reads N/A in a clone outside the
shared tree.

Slack of the run:

.. code-block:: text

   setup_slack_func_SS_ns 0.011399    hold_slack_func_SS_ns 0.006082
   setup_slack_func_TT_ns 0.102806    hold_slack_func_TT_ns 0.005238
   setup_slack_func_FF_ns 0.14649     hold_slack_func_FF_ns 0.000495
   setup_slack_shift_SS_ns 0.881072   hold_slack_shift_SS_ns 0.006082
   setup_slack_shift_TT_ns 0.899954   hold_slack_shift_TT_ns 0.005238
   setup_slack_shift_FF_ns 0.908559   hold_slack_shift_FF_ns 0.000495

Figures of the run:

.. code-block:: text

   synth_cells=74098 die_area_um2=53587 core_area_um2=51585 cell_area_um2=16143
   wire_length_um=8.7789e+05 power_mw=75.564 period_ns=0.943 setup_slack_ns=0.011399
   hold_slack_ns=0.000495 timed_endpoints=1.018e+05 exceptions=11 excepted_endpoints=8

Against r6, setup went from -7.0 to +11.4 ps at SS and hold from -16.0 to
+0.5 ps at FF (-4.3 to +5.2 ps at TT). Power fell from 75.581 to 75.564 mW.

Own checks of the same target
-----------------------------

.. code-block:: text

   PASS scan_shift: 16 chains, 23078 flops, longest 1535
   PASS reset_x: 10 control outputs known for 200 core cycles after a 8-cycle reset
   FAIL clock_tree core_clk slow merged: 23024 sinks, insertion 377.6 ps (mean 325.9, earliest 268.3),
        skew 109.3 ps (limit 80), skew over 80, insertion over 350, insertion limit 350
   PASS clock_tree ctrl_clk slow merged: 64 sinks, insertion 332.2 ps (mean 325.5, earliest 319.4), skew 12.8 ps
   PASS clock_tree core_clk typical merged: 23024 sinks, insertion 287.3 ps (mean 256.9, earliest 212.6), skew 74.7 ps (limit 80)
   PASS clock_tree core_clk fast merged: 23024 sinks, insertion 248.4 ps (mean 220.1, earliest 183.2), skew 65.2 ps (limit 80)
   PASS vt_share: SLVT 0.31% of standard cells, limit 28%
   PASS power_modes idle: standard cells 4.590 mW, 10.5% of full load (43.800 mW), limit 15%
   FAIL power_modes quarter: standard cells 20.700 mW, 47.3% of full load (43.800 mW), limit 40%
   PASS power_modes enable quarter: 8484 cycles, busiest ...u_payload.u_macro.u_enable_counter at 19.4%, limit 30%
   PASS ir_drop VDD: 12.31 mV (1.76%) at 1.25 times full load, 9.85 mV at full load, 13 bumps, ...
   PASS ir_drop VSS: 14.73 mV (2.10%) at 1.25 times full load, 11.78 mV at full load, 12 bumps, ...
   FAIL signoff-scripts: clock_slow power_modes

clock_slow misses by more than on r6 (377.6 against 360.4 ps, skew 109.3
against 92.1 ps): the clock cells that the ECO slowed at the fast corner to
close hold slow down by more at the slow corner (runs/clock_structure.rst).

``make view-check`` on the same build passed 159 of 159 items, with the
early timing models of commit f2129e5 (runs/views.rst).

Recorded run (signoff-r7r)
--------------------------

``signoff run signoff/rrwc.toml --record`` of commit 4e5ef7e (pending list
without the slack and record rows) on the same build wrote runs/signoff.csv
and ended in SIGNOFF PASS, 31 min:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 572 s
   PASS  routing      6 of 6 items passed, 1844 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rrwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The recorded figures against run r5's record:

.. code-block:: text

   figure              r5 record    r7 record
   cell_area_um2       15934.1      16142.9
   hold_slack_ns       0.002593     0.000495
   power_mw            74.3193      75.5641
   setup_slack_ns      0.015148     0.011399
   timed_endpoints     101426       101796
   wire_length_um      864873       877888

The own-check rows of signoff/pending (insertion and skew, quarter-load
power) are not items of the sign-off command and did not enter its verdict.
The layout has not been built from a clean checkout of one commit; that run
and ``--release`` are still to be made.
