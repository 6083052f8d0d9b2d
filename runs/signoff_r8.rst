Release run r8: clean-checkout make signoff of commit 1f55f49
=============================================================

Run r8 is one ``make signoff`` from a clean clone of commit 1f55f49 whose
build link pointed at an empty folder, started 08:40 UTC and ended 12:33 UTC
(3 h 53 min, 8 threads). make rebuilt every stage: synthesis to placement
(08:51), the tree stage (09:05), global routing (09:42), detailed routing
(10:54, 0 markers after the 8th pass), the finish stage (10:58), the
threshold-swap ECO stage (11:32), the views (11:52), then ran
``signoff run signoff/rrwc.toml`` (signoff 1.6d, run signoff-r8) beside the
own checks (``make signoff-scripts``). The target exited with status 2,
because two own checks failed; the sign-off command passed.

Every result matches run r7, whose stages up to the finish were kept from
r6: the final DEF, the final netlist and the LEF have the same MD5 sums as
r7's, the detailed router printed the same counts pass by pass (32,938,
5,213, 4,138, 243, 26, 15, 3, 0), and the ECO stage swapped the same 195
cells. Commit 1f55f49 differs from r7's commit f2129e5 only in documents
and in the pending list.

Sign-off verdict
----------------

.. code-block:: text

   SIGNOFF PASS rrwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Passed: size, structure, design, placement, crossings, bench (17 of 17),
coverage, grid, equiv, macros, gatesim, lvs, electrical (13 of 13),
parasitics, corners, slack (36 of 36), power, mutants, drc, ir, rtl,
exceptions, constrained, clocks (13 of 13), sdc, routing, goals and record
(20 of 20 figures within their bounds of runs/signoff.csv). lock reads N/A
in the clone, which has no locked copy beside it to compare with; it passed
in the release run below.

Figures of the run:

.. code-block:: text

   bench_sustained_ops_per_kcycle=800 bench_peak_ops_per_kcycle=1000 bench_store_latency_cycles=9
   bench_quarter_ops_per_kcycle=200 synth_cells=74098 die_area_um2=53587 core_area_um2=51585
   cell_area_um2=16143 wire_length_um=8.7789e+05 power_mw=75.564 period_ns=0.943
   setup_slack_ns=0.011399 hold_slack_ns=0.000495 timed_endpoints=1.018e+05

Setup slack is +11.4 ps at SS and hold slack +0.5 ps at FF, the same as
r7 (runs/signoff_r7.rst gives the slack by mode and corner).

Release bars
------------

``signoff run signoff/rrwc.toml --release`` ran in the main checkout at
commit 1f55f49 with its build link set to r8's build folder (run
signoff-r8-release, 12:33 UTC):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 762 s
   PASS  routing      6 of 6 items passed, 2146 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rrwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report (report.json) reads verdict PASS and release true, with the
same figures as signoff-r8. It ended at 13:10 UTC (38 min).

Own checks of the same target
-----------------------------

.. code-block:: text

   PASS scan_shift: 16 chains, 23078 flops, longest 1535
   PASS reset_x: 10 control outputs known for 200 core cycles after a 8-cycle reset
   FAIL clock_tree core_clk slow merged: 23024 sinks, insertion 377.6 ps (mean 325.9, earliest 268.3),
        skew 109.3 ps (limit 80), skew over 80, insertion over 350, insertion limit 350
   PASS clock_tree ctrl_clk slow merged: 64 sinks, insertion 332.2 ps, skew 12.8 ps
   FAIL clock_tree test_clk slow merged: 23088 sinks, insertion 402.5 ps, skew 109.3 ps (limit 80)
   PASS clock_tree core_clk typical merged: insertion 287.3 ps (mean 256.9), skew 74.7 ps (limit 80)
   PASS clock_tree core_clk fast merged: insertion 248.4 ps (mean 220.1), skew 65.2 ps (limit 80)
   PASS vt_share: SLVT 0.31% of standard cells, limit 28%
   PASS power_modes idle: standard cells 4.590 mW, 10.5% of full load (43.800 mW), limit 15%
   FAIL power_modes quarter: standard cells 20.700 mW, 47.3% of full load (43.800 mW), limit 40%
   PASS power_modes enable quarter: busiest macro enable counter at 19.4%, limit 30%
   PASS ir_drop VDD: 12.31 mV (1.76%) at 1.25 times full load, 9.85 mV at full load
   PASS ir_drop VSS: 14.73 mV (2.10%) at 1.25 times full load, 11.78 mV at full load
   FAIL signoff-scripts: clock_slow power_modes

The two misses stand in signoff/pending with their causes and attempts.
``make view-check`` in the same clone after the run passed 159 of 159
items (12:37 UTC).
