First whole sign-off of the routed block
========================================

Run signoff-1: ``signoff run signoff/rrwc.toml --record`` (signoff 1.6d) on
build/flow/6_final.{odb,gds} of run route-r1 and build/flow/1_synth.v, both
modes (func, shift) at every corner, with the configuration of commit f1c2742
(no [[allow]] rows yet). Verdict:

.. code-block:: text

   SIGNOFF FAIL rrwc (not signed off): 20 passed; failed: rtl, structure, power,
   ir, parasitics, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. code-block:: text

   PASS  size         2 of 2 items passed, 25 s
   FAIL  structure    4 of 6 items passed, 27 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  crossings    3 of 3 items passed, 98 s
   PASS  bench        16 of 16 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  placement    4 of 4 items passed, 256 s
   PASS  grid         7 of 7 items passed, 351 s
   PASS  lvs          7 of 7 items passed, 432 s
   PASS  gatesim      22 of 22 items passed, 471 s
   PASS  macros       7 of 7 items passed, 603 s
   FAIL  electrical   6 of 13 items passed, 642 s
   FAIL  parasitics   0 of 3 items passed, 645 s
   PASS  corners      11 of 11 items passed, 653 s
   FAIL  slack        32 of 36 items passed, 657 s
   ERROR power        0 of 1 items passed, 725 s
   ERROR ir           0 of 1 items passed, 725 s
   PASS  drc          3 of 3 items passed, 769 s
   PASS  mutants      2 of 2 items passed, 889 s
   FAIL  rtl          4 of 6 items passed, 1360 s
   PASS  exceptions   3 of 3 items passed, 1404 s
   PASS  constrained  19 of 19 items passed, 1405 s
   FAIL  clocks       11 of 13 items passed, 1405 s
   PASS  sdc          22 of 22 items passed, 1406 s
   PASS  routing      6 of 6 items passed, 1948 s
   PASS  goals        3 of 3 items passed, 0 s

Figures: setup slack -0.002999 ns, hold slack -0.003623 ns, 100,968 timed
endpoints, wire length 842,203 um, cell area 15,261 um2, core 51,585 um2.

Failures and their causes
-------------------------

structure
   48 constant outputs and 31 unread inputs that the interface fixes (line
   addresses, one-beat INCR bursts, AWID 0, OKAY/SLVERR responses, the
   AXI4-Lite byte offset and unused write bits). Listed under [[allow]] with
   their reasons in signoff/rrwc.toml.

parasitics, power, ir
   699 output-port nets had partial parasitics, and the power run stopped on
   them. An output register keeps its port's name (m_axi_wstrb[57]), and so
   did the port's net; in the SPEF, the net's internal node m_axi_wstrb[57]:10
   then reads as pin 10 of the register (STA-1652). The finish stage now
   gives each such net a name of its own.

electrical
   One tie cell's net ran from the south edge to u_order.u_sched.hold_returns_q[2]/D
   (2.159 ns slew), and about 30 pins of two high-fanout nets stood at 321 to
   353 ps against the 320 ps limit. The finish stage now gives each tie a cell
   of its own and runs the electrical repair on extracted parasitics. The
   port test_clk reaches the clock muxes without a buffer (port_buffers).

slack
   setup/func/SS -3.0 ps (u_unpack.read_pointer_q[0] to a split gate's
   enable, 2 endpoints), hold/func/FF -0.2 ps and hold/shift/FF -0.4 ps
   (SRAM write data), hold/shift/SS -3.6 ps (scan_in[3]). The finish stage now
   repairs on extracted parasitics.

clocks
   183 of 23,085 register clock pins over the 60 ps slew limit at the typical
   corner, 98.2 ps at worst (op_header[86]/CLK, a free-running register behind
   the delay buffers). The finish stage upsizes the driver of every register
   clock pin over 70 ps at the slow corner.

rtl
   1,630 registers' next states and 99 SRAM inputs differ from the RTL in the
   random runs, with 1,340 RTL registers and 1,331 netlist registers without a
   partner (u_order.combine_data, u_order.u_sched.priority_q, the CAM's and hold
   queue's entries among them). Synthesis did not keep the registers' names,
   so the comparison pairs registers wrongly. equiv (final netlist against the
   synthesized one) and gatesim (the bench on both netlists, from three random
   starts and all ones) pass. Keeping the names needs a new synthesis, and so
   a new layout; it stands in signoff/pending.

Own checks (make signoff-scripts) on the same layout
----------------------------------------------------

.. code-block:: text

   FAIL scan_shift: chain 0 forks or breaks after u_order.load_flag[310]: 0 next stages found
   PASS reset_x: 10 control outputs known for 200 core cycles after a 8-cycle reset
   PASS clock_tree: slow SS, merged mode
   PASS clock_tree: typical TT, merged mode
   PASS clock_tree: fast FF, merged mode
   PASS vt_share: SLVT 0.20% of standard cells, limit 28%
   FAIL power_modes: the power analysis of the workload run failed
   FAIL ir_drop: missing build/back/power/enables_workload.txt

Three of these were defects of the checks:

- scan_shift's trace did not pass the AND with test_mode that drives each
  scan_out port. It now does (only where the other input is test_mode or a
  buffered copy of it). With that, all 16 chains shifted in simulation
  (23,085 flops, longest 1,535), and a copy of the netlist whose chain 0 AND
  took a functional net in place of test_mode failed the trace.
- clock_tree never judged insertion: flow/open.tcl overwrote the script's
  global corner variable, so the test for the slow corner was never true.
  With its own variable, the slow corner fails as it should:

  .. code-block:: text

     FAIL clock_tree core_clk slow merged: 23031 sinks, insertion 391.9 ps (mean 342.2, earliest 317.1), skew 74.8 ps (limit 80), insertion over 350
     PASS clock_tree ctrl_clk slow merged: 64 sinks, insertion 327.5 ps (mean 323.3, earliest 320.9), skew 6.6 ps (limit 80), insertion limit 420
     PASS clock_tree core_clk typical merged: 23031 sinks, insertion 301.3 ps (mean 260.7, earliest 240.1), skew 61.1 ps (limit 80)
     PASS clock_tree core_clk fast merged: 23031 sinks, insertion 252.0 ps (mean 216.4, earliest 194.4), skew 57.6 ps (limit 80)

- power_modes fed OpenSTA a SAIF with two root instances (Verilator writes
  the reference package as a root of its own), which it refuses (STA-0169).
  It now keeps only the bench's root. The power analysis of the quarter-load
  run then read: standard cells 22.6 mW, SRAMs 28.7 mW, 342,831 pins annotated
  and none left.

ECO on the routed block (eco-1, stopped)
----------------------------------------

The finish stage of commit dc68ad0 extracted the routed block (setup -3.0 ps
at the slow corner, hold -0.2 ps at the fast one, as sign-off found), upsized
15 clock drivers, placed 49 tie cells (42 low, 7 high), 3 slew buffers and
738 hold buffers (margin 10 ps), and repaired setup to +1.68 ps. It removed
the wires of 1,557 nets and ran incremental global and detailed routing. The
detailed router's first iteration counted 1,362,072 violations at 30% and
2,174,327 at 70%, against 33,402 after the whole first iteration of the full
route, so the run was stopped. The ECO is switched off in flow/finish.tcl
(finish_eco 0); the misses it was to mend stand in signoff/pending.

Second whole sign-off (signoff-2)
---------------------------------

``signoff run signoff/rrwc.toml --record`` on the finish stage of commit
c4fae21 (ECO off, 699 port nets renamed), with the [[allow]] rows, started
before signoff/pending existed:

.. code-block:: text

   SIGNOFF FAIL rrwc (not signed off): 24 passed; failed: rtl, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

structure, parasitics, power (76.464 mW in the workload run) and ir now pass;
drc, lvs, routing (1,773 s), equiv, gatesim, grid, placement, crossings,
macros, corners, sdc, constrained, exceptions, goals, bench, coverage and
mutants pass as before. The four failing checks have the same items and
figures as in signoff-1 (slack -3.0 ps setup, -3.6 ps hold; 183 clock pins
over 60 ps; the tie net's 2.159 ns slew and test_clk's missing buffer; rtl's
unpaired registers). Each item stands in signoff/pending. A run with the
pending list in place, which should end in SIGNOFF OPEN, was not made.

Own checks on the same layout (make signoff-scripts):

.. code-block:: text

   PASS scan_shift: 16 chains, 23085 flops, longest 1535
   PASS reset_x: 10 control outputs known for 200 core cycles after a 8-cycle reset
   FAIL clock_tree: 1 checks missed at slow, merged mode   (core_clk 391.9 ps against 350)
   PASS clock_tree: typical, merged mode
   PASS clock_tree: fast, merged mode
   PASS vt_share: SLVT 0.20% of standard cells, limit 28%
   FAIL power_modes idle: standard cells 10.310 mW, 23.1% of full load (44.700 mW), limit 15%
   FAIL power_modes quarter: standard cells 22.500 mW, 50.3% of full load (44.700 mW), limit 40%
   PASS power_modes enable idle: 3512 cycles, 0 of 10 macros enabled
   PASS power_modes enable quarter: 8484 cycles, busiest ... at 19.4%, limit 30%

   PASS ir_drop VDD: 12.17 mV (1.74%) at 1.25 times full load, 9.74 mV at full load, 13 bumps, limit 3.0%
   PASS ir_drop VSS: 11.82 mV (1.69%) at 1.25 times full load, 9.46 mV at full load, 12 bumps, limit 3.0%
   FAIL signoff-scripts: clock_slow power_modes
