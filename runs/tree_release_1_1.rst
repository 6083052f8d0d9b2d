Tree stage for release 1.1 (trials t1 to t18)
=============================================

Release 1.0 missed the core clock's insertion and skew limits (377.6 ps and
109.3 ps at the slow corner, routed) and its tree stage read 387.4 ps and
109.7 ps. Release 1.1 aims at the tree stage, on placement parasitics, for
the latest core sink at most 330 ps at the slow corner, skew at most 70 ps at
every corner and register clock pin slew at most 55 ps at the typical corner,
with quarter-load power at most 37% and idle power at most 13% of full load
(Specification, section 10). Every trial below ran the tree stage alone
(``CTS_TREE_ONLY=1``) on one placement, run place-m1: the unit enables formed
in the cycle (runs/unit_enables.rst) with the main line's synthesis and
placement, setup WNS +28.9 ps, 27,768 um2 at 54%, the same figures as place-e2.

1 Method
--------

Each trial's database was read by scripts/tree_eval.tcl once for each corner,
with one corner loaded, and by ``make power-tree`` with the testbench's
activity where power is given. Trial settings are environment variables of
flow/cts.tcl (CTS_CELL_VT, CTS_REGISTER_GATE_VT, CTS_LEAF_EXTENT,
CTS_CENTRE_DRIVERS, CTS_TOP_PULL, CTS_WINDOW, CTS_BALANCE_DELAY and
CTS_TYPE_CLOCK_NETS, CTS_REGISTER_SINKS and CTS_UNIT_SINKS). Their defaults
are now the settings of trial m2t20 (section 5).

A first reading of the latencies inside the tree stage was 14 to 25 ps high:
``sink_latencies`` returns test_clk's arrivals as well, and test_clk runs
through the port and the mux 25 ps longer. The window phase of the tree stage
reads core_clk's alone since trial t3. The balancing of the high sinks still
takes the mean of both clocks on each side, which moves its target and its
registers alike.

2 Trials
--------

Table 1 gives the core clock's latency at the slow corner (earliest, mean and
latest sink, skew), the skew at the typical and fast corners, and the worst
register clock pin slew at the typical corner. Trial m1base is the tree stage
of release 1.0 on the same placement.

.. table:: Table 1. Tree-stage trials, core clock (ps)

   =======  ===============================================  =============================  ==========  =========  ========  =========
   Trial    Change                                           SS min / mean / max            SS skew     TT skew    FF skew   TT slew
   =======  ===============================================  =============================  ==========  =========  ========  =========
   m1base   release 1.0 tree stage                           282.9 / 340.6 / 375.2          92.3        72.5       65.1      90.0
   t1a      SLVT gates, leaves within 30 um, 2 centre        268.1 / 319.6 / 349.4          81.3        63.9       55.4      43.4
            buffers
   t1       t1a, ICGx8DC on 2,525 late copies                274.9 / 319.0 / 348.5          73.6        62.3       57.6      33.5
   t2       t1a, ICGx8DC on 220 late copies, window 60       279.7 / 319.0 / 348.9          69.2        60.5       57.5      43.4
   t3       t2 without ICGx8DC, 15 centre buffers            306.5 / 339.9 / 378.0          71.5        61.9       57.1      43.4
   t3b      t3 with 4 centre buffers                         274.2 / 315.9 / 344.9          70.7        60.0       55.2      43.4
   t3c      t2 with 2 centre buffers, register copies first  276.7 / 319.3 / 347.7          71.0        60.5       56.3      43.4
   t5       t3b, clock nets typed CLOCK                      259.9 / 301.9 / 330.9          71.0        60.1       55.4      43.4
   t6       t5 with LVT gates                                284.1 / 321.9 / 356.5          72.3        56.9       52.0      48.3
   t7       t5 without the leaf span limit                   259.6 / 299.4 / 331.1          71.4        60.4       54.3      90.0
   t10      t5, BUFx2 delay cells in the balance chains      259.9 / 301.8 / 330.9          71.0        60.7       55.9      43.4
   t10b     t10, leaves within 50 um                         262.3 / 301.1 / 332.8          70.5        59.8       54.2      43.4
   t11      t10b with LVT register gates                     272.2 / 308.4 / 343.4          71.3        55.7       49.3      48.3
   t12      t10, 7 centre buffers, window 58                 275.3 / 301.0 / 345.2          69.8        60.8       57.8      43.4
   t13      t10, BUFx24 branches, window 58                  265.4 / 305.2 / 334.0          68.6        59.7       55.3      43.4
   t14      t10, quadrant buffers halfway to the centre,     251.3 / 286.2 / 318.4          67.2        57.3       52.6      43.4
            window 58
   t14b     t14 with the quadrants 0.3 of the way            253.2 / 289.4 / 322.1          68.9        57.0       51.7      43.4
   t15      t14, LVT register gates, leaves within 50 um     272.0 / 300.7 / 341.9          69.9        60.8       56.6      48.3
   t16      t14 with the quadrants 0.7 of the way            249.3 / 285.1 / 318.4          69.1        59.4       54.7      43.4
   t17      t14, leaves within 50 um                         264.1 / 291.3 / 333.9          69.8        61.9       58.0      43.4
   t18      t14 with LVT register gates (section 4)          257.0 / 292.7 / 326.2          69.1        58.2       53.2      48.3
   t19      t18, register gate copies of up to 24            259.4 / 292.9 / 328.8          69.4        55.8       49.9      48.3
   t20      t19 with SLVT register gates                     249.8 / 284.8 / 318.5          68.7        57.4       52.1      43.4
   t21      t18, unit gate copies of up to 14 sinks          263.6 / 295.6 / 333.0          69.4        55.9       50.5      48.3
   =======  ===============================================  =============================  ==========  =========  ========  =========

Trial t4 stopped with a Tcl error,
because flow/cts.tcl was edited while it ran, and trials t8, t8b and t9 chained
their balance buffers in front of a buffer name that does not exist
(insert_buffer appends a number to the name), so 1,351 to 1,504 buffers went
in with the gaps still open. They were run again as t10, t10b and t11.

Table 2 gives the standard-cell power of the trials that were read with the
testbench's activity, on placement parasitics.

.. table:: Table 2. Tree-stage trials, standard-cell power

   =======  ==============  ==================  ===============
   Trial    Full load (mW)  Quarter load        Idle
   =======  ==============  ==================  ===============
   m1base   40.9            17.9 mW, 43.8%      4.65 mW, 11.4%
   t1a      43.0            20.0 mW, 46.5%      5.93 mW, 13.8%
   t3b      43.1            20.1 mW, 46.6%      6.01 mW, 13.9%
   t5       43.1            20.1 mW, 46.6%      6.00 mW, 13.9%
   t6       42.2            19.2 mW, 45.5%      5.98 mW, 14.2%
   t10      42.4            19.5 mW, 46.0%      5.51 mW, 13.0%
   t10b     41.7            18.8 mW, 45.1%      4.83 mW, 11.6%
   t14      42.4            19.4 mW, 45.8%      5.47 mW, 12.9%
   t18      41.2            18.6 mW, 45.1%      5.33 mW, 12.9%
   t19      39.6            17.4 mW, 43.9%      5.04 mW, 12.7%
   t20      40.4            18.0 mW, 44.6%      5.14 mW, 12.7%
   =======  ==============  ==================  ===============

No SRAM is enabled at idle in any trial, and the busiest macro is enabled in
19.4% of quarter-load cycles.

3 Causes and fixes
------------------

The insertion delay came from the trunk more than from the gates. On t1a the
clock reached the unit gate copies between 222 and 280 ps, and the centre's
net to the quadrant buffers alone spread them by 36 ps: the quadrant buffers
stood at the centres of their groups, so the centre drove star wires of up to
90 um. Four centre buffers side by side (t3b) took 4.5 ps off the latest sink,
fifteen (t3) put 33 ps on, because the repeater then drives fifteen BUFx24
inputs at the end of its wire. Moving each quadrant buffer halfway towards
the centre (t14) shortened the centre's wires and took 12.5 ps off the latest
sink. Typing the clock nets made by insert_buffer as clock nets (t5) took
14 ps off, an error of the estimate that routing did not have
(runs/clock_drift_r8.rst).

Below the leaves the two gate copies add 33 to 87 ps. SLVT unit gate copies
and register gate copies were 25 ps faster than LVT ones (t6 against t5) but
cost 0.9 mW at quarter load. The adopted tree keeps SLVT unit gate copies
and LVT register gate copies (t18 against t14: 7.8 ps later and 0.8 mW less at quarter load).
ICGx8DC copies on the latest registers gained 1 to 2 ps (t1, t2 and t3c),
because their 5.8 fF clock pins slowed the copies above them, and were
dropped; their phase is kept in runs/cts_fast_copies.tcl.

The skew came from the earliest sinks near the centre. The window phase
delays each leaf and register gate copy whose earliest register is more than
58 ps before the latest, as far as its own latest register allows, with SLVT
BUFx2 cells. Between 6 and 53 such cells brought the skew of each trial to
67 to 71 ps, from 81.3 ps in t1a without them.

Power rose with every speed-up. The leaves within 30 um of each other, which
the typical-corner slew aim needs (t7 had 13 register clock pins over 55 ps,
up to 90 ps), cost 0.7 mW at every load against leaves within 50 um (t10
against t10b), but t17 put the latest sink 15.5 ps later than t14 with 50 um.
BUFx2 delay cells in the balance chains in place of BUFx6f saved 0.5 to
0.6 mW at every load (t10 against t5). Quarter load stays at about 44% to
46% of full load with any tree here, so the tree alone cannot reach 37%.

4 Settings after place-m1
-------------------------

After the trials on place-m1 the flow's tree stage built trial t18: SLVT
unit gate copies, root muxes and tree buffers, LVT register gate copies of
up to 16 registers, leaves within 30 um, four centre buffers, quadrant
buffers halfway to the centre, clock nets typed CLOCK, BUFx2 delay cells in
the balance chains and a window of 58 ps. At the tree stage it met the
insertion, skew and slew aims (326.2 ps, 69.1 ps at the slow corner, 53.2 ps
at the fast one, 48.3 ps of slew at the typical corner) and missed the
quarter-load power aim (Table 2). Section 5 changes the register gate
copies to SLVT copies of up to 24 registers.

5 With the quarter-load RTL (place-m2)
--------------------------------------

The quarter-load changes of runs/power_quarter.rst were merged afterwards
(commit 7a68cfd). Run place-m2 placed that RTL (setup WNS +17.7 ps, 27,795
um2) and the tree stage ran on it with the adopted settings (m2t18) and
with three power-saving variants. Table 3 gives the figures.

.. table:: Table 3. Tree stage on place-m2

   =======  =======================================  =====================  ========  ========  ========  ===========================================
   Trial    Change                                   SS min / mean / max    SS skew   TT skew   FF skew   Power (full, quarter, idle)
   =======  =======================================  =====================  ========  ========  ========  ===========================================
   m2t18    adopted settings                         252.7 / 289.9 / 322.2  69.5      57.2      50.3      39.4 mW, 16.3 mW 41.4%, 4.14 mW 10.5%
   m2t19    register gate copies of up to 24         264.4 / 298.4 / 334.4  70.0      56.7      53.9      not read
   m2r20    register gate copies of up to 20         264.1 / 296.1 / 334.0  69.9      61.5      57.9      not read
   m2u13    unit gate copies of up to 13 sinks       261.1 / 292.8 / 330.1  69.0      58.4      53.4      39.4 mW, 16.3 mW 41.4%, 4.10 mW 10.4%
   m2e40    leaves within 40 um                      258.6 / 294.2 / 328.2  69.6      59.9      55.2      39.2 mW, 16.1 mW 41.1%, 3.83 mW 9.8%
   m2t20    SLVT register gate copies of up to 24    254.5 / 289.7 / 323.0  68.5      60.2      57.6      38.8 mW, 15.9 mW 41.0%, 4.06 mW 10.5%
            (adopted)
   =======  =======================================  =====================  ========  ========  ========  ===========================================

Register clock pin slew at the typical corner is at most 45.9 ps in every
one (41.3 ps in m2t20). On place-m1 larger register gate copies cost 2.6 ps
(t19 against t18) and saved 1.2 mW at quarter load, but on place-m2 LVT
copies of 20 or 24 registers cost 12 ps and miss the latest-sink aim, and so
do fewer unit gate copies. SLVT copies of 24 registers (m2t20) meet it with
7 ps to spare and take 0.4 mW off quarter load against m2t18, so the flow's
defaults are now those of m2t20. At the tree stage the insertion, skew and
slew aims are met, quarter load misses 37% by 1.5 mW (41.0% of 38.8 mW),
and idle meets 13%.

6 Repair after the tree (cts-m2)
--------------------------------

``make cts FLOW=build/flow-m2`` ran the whole tree stage with the settings
of m2t20 on place-m2. Design repair and setup repair passed (setup WNS
+12.1 ps at the slow corner, at the 10 ps margin), and hold repair then
stopped the stage:

.. code-block:: text

   timing (before repair)
     slow   setup WNS  -1031.2  TNS  -437470.5  hold WNS    -47.1  TNS   -41604.4
     fast   setup WNS   -181.5  TNS   -15024.0  hold WNS    -40.3  TNS   -67550.1
   [INFO RSZ-0046] Found 19414 endpoints with hold violations.
       final |       0 |   16800 |            0 |    +4.3% | -29.105 | -3527.918 | u_order.u_commit.u_holdq.data_q[1][430]/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 16800 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Release 1.0's tree stage met about the same misses (19,142 endpoints, hold
TNS -85.1 ns at the fast corner) and inserted 973 buffers before it gave up,
leaving the rest to global route. Here the first 5,000 buffers took hold
TNS from -67.6 ns to -3.9 ns, and the next 11,800 gained almost nothing on
endpoints that a buffer does not mend, until the buffer limit stopped the
stage. The misses of m2t20 at the fast corner without the hold margin, read
by runs/hold_classes.tcl (worst path to each endpoint for each clock, so
most endpoints count once for core_clk and once for test_clk), are 4,730
paths to scan inputs (worst -40.3 ps), 4,096 from the link ports to the flit
buffer (worst -48.9 ps), 840 to SRAM write data pins (worst -31.7 ps) and
452 others. The flit buffer moved from the
free-running clock to the unpack clock in the quarter-load changes, and its
registers are now clocked up to 49 ps after the register at the mean
arrival that the port budgets refer to. The flow's make target therefore
stops at the tree stage at this commit. The next step is to clock the flit
buffer no later than the mean (as its own group in the window phase), order
the scan chains by clock arrival as well as by place, and bound the hold
repair of the tree stage, before any routing.

7 Hold before routing (cts-m3, grt-m3)
--------------------------------------

The worst hold path of each kind on the tree of m2t20 at the fast corner
(report_checks, full clock) shows three different causes.

- Link ports to the flit buffer. ``lnk_data[130]`` to ``flit_q[3][130]``
  misses by 47.0 ps. The flit registers lie at 190.9 to 204.6 ps at the fast
  corner, around the mean of all register clock pins (201.2 ps), so they are
  not late. The port budget counts from the reference pin that the sign-off
  SDC helper picks as closest to the mean at all three corners
  (``u_holdq.data_q[0][473]/CLK``), which arrives at 171.6 ps early-derated,
  against 218.7 ps late-derated at the capture pin. With the 8 ps
  uncertainty and 6.4 ps hold time, every register behind a link port needs
  data delay at the fast corner, so these are mended by hold buffers.
- Scan hops. ``data_q[7][256]`` to ``data_q[0][256]`` misses by 40.3 ps. The
  chain order by place joins two flops 62 ps apart in clock arrival, one
  below ``core_tree_1_5`` and one below ``core_tree_1_7``.
- SRAM write data. ``u_header.u_macro/wd_in[118]`` misses by 31.7 ps against
  the macro's 50 ps hold time. The window phase had put a 16.7 ps delay cell
  in front of ``core_tree_leaf_41``, because it counted the SRAM's deliberate
  30 ps lead as an early sink.

The flow now reorders each scan chain after the trees so that the flops on
one clock net follow each other (``flow/scan_order.tcl``). Each chain keeps
its flops, length and ports; 3,035 hops between clock nets remain over the
16 chains, and the chains run 83,955 um from flop to flop against 39,998 um
by place alone (runs/chain_length.tcl). The window phase counts an SRAM clock pin at its latency plus the
lead. ``make cts`` with these changes and the hold margin of 15 ps (run
cts-m3, the flow of commit 6003fc3 with back.tcl and route.tcl of 15e3c6c)
completed the stage:

.. code-block:: text

   high sinks: 108 register groups, 20 gate groups, 10 SRAMs, 380 balance buffers, target 301.3 ps, largest gap left -12.9 ps
   window: 19 delay buffers; sinks below the leaves 235.4 to 323.0 ps before, 254.4 to 323.0 ps after
   [INFO FLW-0103] scan: 16 chains reordered by clock net, 3035 hops between clock nets, 38 buffers left without loads removed
   timing (before repair)
     slow   setup WNS  -1031.2  TNS  -438594.0  hold WNS    -47.2  TNS   -37581.5
     fast   setup WNS   -181.5  TNS   -15088.9  hold WNS    -40.1  TNS   -49031.4
   [INFO RSZ-0046] Found 6390 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6715 hold buffers.
     core_clk  slow    23028    251.5    289.5    323.0     71.5
   timing (after repair)
     slow   setup WNS     12.1  TNS        0.0  hold WNS     28.5  TNS        0.0
     fast   setup WNS    193.6  TNS        0.0  hold WNS     14.7  TNS        0.0

The skew at the slow corner rose from 68.5 to 71.5 ps, because the SRAMs
now keep their lead. All 6,715 hold buffers are BUFx2 (RVT). By their first
load (runs/hold_buffers.tcl), 2,026 drive a scan input, 512 the flit buffer,
453 an SRAM, 1,845 logic inputs and register D pins, and 1,721 another hold
buffer.

Global routing of that database (run grt-m3, route_hold_margin 30 as at
15e3c6c) had no overflow (24.0% usage). Before its repair it read setup
-16.7 ps at the slow corner and hold -6.3 ps at the fast one, and the core
tree 255.9/296.4/333.3 ps with 77.4 ps of skew at the slow corner (61.3 ps at
the fast one), 10.3 ps later than the tree stage's estimate. Hold repair
with the flat 30 ps margin then found 29,623 endpoints, most of them scan
hops between flops on one clock net, and the run was stopped.

The endpoints under each margin on the tree of cts-m3 before repair, with
the clock wires derated further (runs/hold_margins.tcl, worst path per
endpoint and clock at the fast corner):

=========================== ===== ===== ===== ===== ===== =====
Clock wire derate, margin   flit  scan  SRAM  other port  total
=========================== ===== ===== ===== ===== ===== =====
0.95/1.05, 15 ps            4,096 3,918 1,574 3,102 100   12,790
0.95/1.05, 5 ps             4,096 1,072 1,058 926   85    7,237
0.75/1.25, 5 ps             4,096 1,564 1,398 3,453 115   10,626
0.70/1.30, 5 ps             4,096 1,690 1,472 4,503 118   11,879
0.65/1.35, 5 ps             4,096 1,808 1,536 5,524 121   13,085
=========================== ===== ===== ===== ===== ===== =====

Routing moved hold on run r8 in the clock wires below the point where launch
and capture part, so the margin that covers it should grow with that wire
and not be flat. The flow therefore keeps 5 ps at the tree stage and at
global route, and at global route times the clock wires 25% early and late
beyond the derates of the constraints while hold is repaired
(``repair_hold_routing_drift`` in ``flow/back.tcl``). Whether 25% covers the
drift of this tree is first seen on the routed block of run r9.

On run r9 (commit 6003fc3, runs/signoff_r9.rst) the tree stage inserted
3,135 hold buffers and left +4.9 ps of hold at FF. Global route read -14.4 ps
before its repair, which with the derate found 5,901 endpoints and brought
the block to 8,163 hold buffers and -1.9 ps at FF without the derate. The
routed, extracted block read -3.5 ps at FF on two SRAM write-data pins, so
the derate covered the drift of the scan hops but not all of the SRAM write
data, which the ECO stage then mended (runs/eco.rst). The same repair put
chains of up to seven buffers on the link inputs, whose port paths get the
derate on both clock paths, and cost 77.3 ps of setup there after routing.

8 Commands
----------

.. code-block:: text

   make place FLOW=build/flow-m1     # and build/flow-m2 for section 5
   # each trial, with 3_place.odb and lib/ of build/flow-m1 in build/tree-<trial>
   CTS_TREE_ONLY=1 FLOW=build/tree-<trial> <settings> openroad -no_init -no_splash -exit -threads 4 flow/cts.tcl
   CORNER=<slow|typical|fast> ODB=build/tree-<trial>/4_1_cts_tree.odb FLOW=build/tree-<trial> \
       openroad -no_init -no_splash -exit -threads 4 scripts/tree_eval.tcl
   make power-tree FLOW=build/tree-<trial> TREE_POWER=build/power-tree-<trial>
