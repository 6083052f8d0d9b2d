Clean-checkout make signoff (run r6)
====================================

Run r6 is one ``make signoff`` from a clean clone of commit c8f7c38 whose
build link pointed at an empty folder, started 22:39 UTC and ended 02:30 UTC
(3 h 51 min). make rebuilt synthesis, floorplan, power grid, placement, the
tree stage, global and detailed routing, the finish stage, the
threshold-swap ECO stage and the views (3 h 13 min), then ran
``signoff run signoff/rrwc.toml`` (signoff 1.6d, run signoff-r6, 38 min)
beside the own checks (``make signoff-scripts``). The target exited with
status 2, because both parts failed.

Stage figures are in runs/runs.csv (rows ending in -r6), the clock tree by
stage and the causes of the slack misses in runs/clock_structure.rst, the
ECO stage in runs/eco.rst and the views in runs/views.rst.

Sign-off verdict
----------------

.. code-block:: text

   SIGNOFF FAIL rrwc (not signed off): 26 passed; failed: slack; open: record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

lock is not applicable in a clone of the repository alone, because the
command finds no locked copy of the limits beside it to compare with, and
says so on its lock line.

.. code-block:: text

   N/A   lock         (no locked copy beside the clone, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 88 s
   PASS  crossings    3 of 3 items passed, 126 s
   PASS  bench        17 of 17 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  grid         7 of 7 items passed, 457 s
   PASS  equiv        6 of 6 items passed, 471 s
   PASS  placement    4 of 4 items passed, 481 s
   PASS  gatesim      24 of 24 items passed, 531 s
   PASS  lvs          7 of 7 items passed, 602 s
   PASS  mutants      2 of 2 items passed, 638 s
   PASS  parasitics   3 of 3 items passed, 670 s
   PASS  electrical   13 of 13 items passed, 671 s
   PASS  corners      11 of 11 items passed, 673 s
   FAIL  slack        31 of 36 items passed, 677 s
   PASS  macros       7 of 7 items passed, 680 s
   PASS  power        5 of 5 items passed, 747 s
   PASS  drc          3 of 3 items passed, 888 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  rtl          7 of 7 items passed, 1074 s
   PASS  exceptions   3 of 3 items passed, 1694 s
   PASS  clocks       13 of 13 items passed, 1694 s
   PASS  constrained  19 of 19 items passed, 1694 s
   PASS  sdc          22 of 22 items passed, 1696 s
   PASS  routing      6 of 6 items passed, 2228 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       19 of 20 items passed, 0 s

Failed and open items:

.. code-block:: text

   fail setup/func/SS: -0.007015 ns (at least 0), u_order.read_valid/QN to _119567__split_49/ENA;
        2 of 50173 endpoints miss, by 0.008879 ns in all
   fail hold/func/TT: -0.004256 ns, u_order.combine_data[139]/QN to u_order.u_commit.u_holdq.data_q[3][146]/SI;
        3 of 50171 endpoints miss
   fail hold/func/FF: -0.016005 ns, same path; 149 of 50171 endpoints miss, by 0.3913 ns in all
   fail hold/shift/TT and hold/shift/FF: the same figures as func
   record: fail setup_slack_ns: -0.007015, recorded as 0.015148 (within 0.0189) [open]

Figures of the run:

.. code-block:: text

   synth_cells=74098 die_area_um2=53587 core_area_um2=51585 cell_area_um2=16143
   wire_length_um=8.7789e+05 power_mw=75.581 period_ns=0.943 setup_slack_ns=-0.007015
   hold_slack_ns=-0.016005 timed_endpoints=1.018e+05

Against r5, electrical (117 test-enable pins over the slew limit) and clocks
(5 register clock pins over 60 ps at TT) now pass, and slack, which r5 met
at +15.1 / +2.6 ps, fails. runs/signoff.csv was not rewritten, since the
layout fails slack.

Own checks of the same target
-----------------------------

.. code-block:: text

   PASS scan_shift: 16 chains, 23078 flops, longest 1535
   PASS reset_x: 10 control outputs known for 200 core cycles after a 8-cycle reset
   FAIL clock_tree core_clk slow merged: 23024 sinks, insertion 360.4 ps (mean 323.9, earliest 268.3),
        skew 92.1 ps (limit 80), skew over 80, insertion over 350, insertion limit 350
   PASS clock_tree ctrl_clk slow merged: 64 sinks, insertion 332.2 ps (mean 325.5, earliest 319.4), skew 12.8 ps
   PASS clock_tree core_clk typical merged: 23024 sinks, insertion 286.5 ps (mean 255.7, earliest 212.7), skew 73.8 ps (limit 80)
   PASS clock_tree core_clk fast merged: 23024 sinks, insertion 248.4 ps (mean 219.4, earliest 183.2), skew 65.3 ps (limit 80)
   PASS vt_share: SLVT 0.31% of standard cells, limit 28%
   PASS power_modes idle: standard cells 4.600 mW, 10.5% of full load (43.800 mW), limit 15%
   FAIL power_modes quarter: standard cells 20.700 mW, 47.3% of full load (43.800 mW), limit 40%
   PASS power_modes enable quarter: 8484 cycles, busiest ...u_payload.u_macro.u_enable_counter at 19.4%, limit 30%
   PASS ir_drop VDD: 12.32 mV (1.76%) at 1.25 times full load, 9.85 mV at full load, 13 bumps, ...
   PASS ir_drop VSS: 14.73 mV (2.10%) at 1.25 times full load, 11.79 mV at full load, 12 bumps, ...
   FAIL signoff-scripts: clock_slow power_modes

The test_clk rows of clock_slow also fail on skew (92.1 ps); test_clk shares
the core tree below its root mux.
