Release run r9: clean-checkout make signoff of release 1.1
==========================================================

Run r9 is one ``make signoff`` from a clean clone of commit 6003fc3 whose
build link pointed at an empty folder, started 00:22 UTC with 8 threads. make
rebuilt every stage: synthesis to placement (00:33), the tree stage (00:45),
global routing with its repair (01:24), detailed routing (03:20, 0 markers
after 22 passes) and the finish stage (03:21). The clone was then brought to
commit 87207e7, which changes only the ECO stage (flow/eco_swap.tcl), and
``make signoff`` was started again on the same build. The content stamps
left every earlier stage as built, so make ran the ECO stage (04:02), the
views (04:14) and the sign-off with the own checks beside it.

That make target exited with status 2: its ``signoff run`` was stopped by the
kernel's out-of-memory killer after the equiv check (a 13 GB process), when a
second sign-off run with ``--record`` had been started beside it on the same
build. The own checks of the target ran to the end and passed 8 of 8. The
``--record`` run (signoff-r9-record, 04:17 to 04:49) read the same build in
the clone and gave SIGNOFF PASS.

Stages
------

.. code-block:: text

   [INFO FLW-0103] scan: 16 chains reordered by clock net, 3035 hops between clock nets, 38 buffers left without loads removed
   timing (after repair)                      tree stage, 3,135 hold buffers
     slow   setup WNS     12.1  TNS        0.0  hold WNS     18.8  TNS        0.0
     fast   setup WNS    192.4  TNS        0.0  hold WNS      4.9  TNS        0.0
   timing (global route)                      before repair, 0 overflow at 23.75%
     slow   setup WNS    -19.1  TNS     -121.7  hold WNS     -7.5  TNS       -7.5
     fast   setup WNS    191.8  TNS        0.0  hold WNS    -14.4  TNS    -1320.1
   timing (global route, repaired)            8,163 hold buffers in all
     slow   setup WNS    -30.4  TNS     -277.8  hold WNS     20.9  TNS        0.0
     fast   setup WNS    194.5  TNS        0.0  hold WNS     -1.9  TNS       -1.9
   detailed route: 37268 7409 5973 1553 914 730 612 435 399 354 285 225 173 107 77 58 57 57 21 18 18 0
   timing (final, extracted)
     slow   setup WNS    -77.3  TNS    -1549.9  hold WNS     18.8  TNS        0.0
     fast   setup WNS    182.9  TNS        0.0  hold WNS     -3.5  TNS       -8.2
   ECO stage at 87207e7: 132 cells swapped
     slow   setup WNS      5.4  TNS        0.0  hold WNS     18.8  TNS        0.0
     fast   setup WNS    182.9  TNS        0.0  hold WNS      4.7  TNS        0.0

The ECO stage of 6003fc3 had left hold at -1.6 ps at FF on two SRAM
write-data pins behind RVT cells; the stage of 87207e7 also slows the
launching register (runs/eco.rst). The setup misses after routing are the
link ports to the flit buffer, behind the hold chains that global route put
there (runs/eco.rst).

The routed core tree, read by the own checks on the extracted block:

.. code-block:: text

   PASS clock_tree core_clk slow merged: 23028 sinks, insertion 319.1 ps (mean 287.8, earliest 250.2), skew 68.9 ps (limit 80), insertion limit 350
   PASS clock_tree core_clk typical merged: 23028 sinks, insertion 256.4 ps (mean 230.2, earliest 199.6), skew 56.7 ps (limit 80)
   PASS clock_tree core_clk fast merged: 23028 sinks, insertion 226.4 ps (mean 200.3, earliest 173.3), skew 53.1 ps (limit 80)
   PASS clock_tree ctrl_clk slow merged: 64 sinks, insertion 280.0 ps (mean 276.9, earliest 272.9), skew 7.1 ps (limit 80), insertion limit 420

Global route read 335.8 ps and 77.8 ps of skew at SS; the routed tree is
16.7 ps earlier at its latest sink and 8.9 ps tighter.

Sign-off verdict
----------------

.. code-block:: text

   SIGNOFF PASS rrwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=74588 cell_area_um2=14746 wire_length_um=8.9527e+05 power_mw=73.448
            setup_slack_ns=0.005636 hold_slack_ns=0.004742 timed_endpoints=1.0048e+05

Passed: size, structure, design, placement, crossings, bench (17 of 17),
coverage (3 of 3), grid, equiv, lvs, gatesim, macros, parasitics, power,
electrical (13 of 13), corners, slack (36 of 36), drc, mutants (2 of 2), ir,
rtl, constrained, exceptions, clocks (13 of 13), sdc, routing and goals.
lock reads N/A in the clone, which has no locked copy beside it. record
wrote the figures to runs/signoff.csv, which is committed. Worst slacks:
setup +5.6 ps at SS (``lnk_data[188]`` to ``flit_q[1][188]``), hold +4.7 ps
at FF (SRAM write data ``u_header.write_data[63]`` to ``wd_in[63]``), both in
the func mode; shift mode hold +20.4 ps at SS.

Release bars
------------

``signoff run signoff/rrwc.toml --release`` ran in a worktree of commit
b1b2726 (87207e7 with the recorded runs/signoff.csv and documents) beside
the locked copy, with its build link set to r9's build folder (run
signoff-r9-release, 04:50 to 05:22 UTC):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 621 s
   PASS  routing      6 of 6 items passed, 1730 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rrwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

.. code-block:: text

   PASS scan_shift (16 chains, 1534 and 1535 flops)
   PASS reset_x
   PASS clock_slow, clock_typical, clock_fast (above)
   PASS vt_share: SLVT 2.97% of standard cells, limit 28%
   PASS power_modes idle: standard cells 4.040 mW, 9.7% of full load (41.600 mW), limit 15%
   PASS power_modes quarter: standard cells 16.200 mW, 38.9% of full load (41.600 mW), limit 40%
   PASS power_modes enable quarter: busiest macro at 19.4%, limit 30%; enable idle: 0 of 10 macros enabled
   PASS ir_drop VDD: 12.51 mV (1.79%) at 1.25 times full load; VSS: 11.15 mV (1.59%), limit 3.0%

``make view-check`` on r9's build (05:22 to 05:27 UTC) passed 159 of 159
items; the models' clock latencies agree with flat timing within 0.1 ps, for
example ``fast core_clk latest latency: model 230.7 ps, flat 230.6 ps``.

Full-load standard-cell power is 41.6 mW against 43.8 mW on r8, and
quarter load 16.2 mW against 20.7 mW. The 8,163 hold buffers switch at full
load too and so enlarge the ratio's denominator. Their share was not
measured on the routed block; at the tree stage 6,715 of them added
1.3 mW of combinational power at full load and 0.4 mW at quarter load
(cts-m3 against m2t20, runs/tree_release_1_1.rst). Scaled to 8,163 buffers,
that estimate puts quarter load at about 39.3% of full load without them.

Not done in this run
--------------------

- The ``make signoff`` target itself did not finish its ``signoff run``
  (out of memory, above); the verdict comes from the separate run
  signoff-r9-record on the same build.
- The stages before the ECO stage ran at commit 6003fc3 and the ECO stage
  and later at 87207e7, in one build folder; no single clean clone of the
  release commit has run every stage.
