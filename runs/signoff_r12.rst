Run r12: clean-checkout make signoff of the design after release 1.1
====================================================================

Run r12 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit e6e2323 whose build link pointed at an empty folder, started 16:00 UTC
with 12 threads for the back-end stages (8 for placement). make rebuilt every
stage: synthesis to placement (16:23), the tree stage (16:38), global routing
with its repair (17:51), detailed routing (19:19, 0 markers after 22 passes),
the finish stage, the ECO stage (19:30), the views and the sign-off with the
own checks beside it. The clone was moved from /var/cache to /work during
global routing, beside the locked copy, so that the sign-off's lock check
applies; the running stages kept their working folder.

Stages
------

.. code-block:: text

   placement, ideal clocks                    30,069 um2, 58%; one failing endpoint, -4.5 ps (u_egress.u_arq.ready_q)
   [INFO FLW-0103] scan: 16 chains reordered by clock net, 3153 hops between clock nets, 40 buffers left without loads removed
   timing (after repair)                      tree stage, 3,771 hold buffers
     slow   setup WNS      1.4  TNS        0.0  hold WNS     15.5  TNS        0.0
     fast   setup WNS    172.9  TNS        0.0  hold WNS      1.5  TNS        0.0
   timing (global route)                      before repair, 0 overflow at 27.98%
     slow   setup WNS    -23.3  TNS     -148.3  hold WNS    -12.3  TNS      -33.6
     fast   setup WNS    185.7  TNS        0.0  hold WNS    -14.5  TNS    -2399.6
   timing (global route, repaired)            8,678 hold buffers in the final netlist
     slow   setup WNS     -6.8  TNS      -26.1  hold WNS     22.2  TNS        0.0
     fast   setup WNS    191.2  TNS        0.0  hold WNS      2.5  TNS        0.0
   detailed route: 43113 8366 5889 441 118 65 64 66 66 7 2 2 1 1 1 1 1 1 1 1 1 0
   timing (final, extracted)
     slow   setup WNS    -27.5  TNS      -78.6  hold WNS     22.7  TNS        0.0
     fast   setup WNS    188.1  TNS        0.0  hold WNS      0.4  TNS        0.0
   ECO stage: 109 cells swapped, no wire changed
     slow   setup WNS     10.0  TNS        0.0  hold WNS     22.7  TNS        0.0
     fast   setup WNS    188.1  TNS        0.0  hold WNS      4.7  TNS        0.0

Global route's hold repair with the 25% clock-wire derate found 5,573
endpoints. It left -7.2 ps on m_axi_awvalid's register, behind the
m_axi_awready input, for most of its passes, since that port path is derated
on both clock paths, and ended at +2.5 ps at FF without the derate. The last
detailed-route marker, a short of one signal net with VDD on M4 at the west
edge (8.0, 103.9 um), cleared in the router's stubborn-tile pass.

First sign-off (commit e6e2323)
-------------------------------

The sign-off of the make target, started 19:48, failed two checks, and it
was stopped at 20:24 with ir, routing, goals and record not yet reported
(every other check had passed, lock included):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 38 pins over; worst u_order.present[508]/SE 0.3601 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.003225 ns (at least 0), m_axi_awready to _136119__split_35/ENA;
              5 of 57991 endpoints miss, by 0.01274 ns in all

The setup miss starts at m_axi_awready, whose budget the sign-off counts from
a register clocked 300.1 ps into the tree at SS, and runs through a hold
buffer (29.5 ps), four gates and two BUFx16f repeaters to the enable of a
split egress gate. The ECO stage had read this block at +10.0 ps and stopped
at its 4 ps margin. The slew misses are the SE pins of one scan-enable net,
net14360, of 51 loads and 53 to 65 fF, driven by an LVT BUFx5 (place14360)
from placement repair; three more nets (net10941, net14580, net13995) read
between 300 and 333 ps in the flow's extraction.

Commit f29cbdc raises the ECO stage's setup margin to 16 ps and adds a round
that gives the driver of a net whose loads exceed 300 ps its fastest
threshold twin. The clone was brought to it, and make redid the ECO stage
(226 cells swapped, four of them net drivers), the views and the sign-off.

.. code-block:: text

   ECO stage at f29cbdc                       226 cells swapped, no wire changed
     slow   setup WNS     16.6  TNS        0.0  hold WNS     22.7  TNS        0.0
     fast   setup WNS    207.0  TNS        0.0  hold WNS      4.7  TNS        0.0
   eco slew: net14360 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL, worst load slew 360.1 ps

Read again on the final database with the flow's extraction, the SLVT driver
takes u_order.present[508]/SE from 360.1 to 345.5 ps (rise) and 337.8 ps
(fall), and 39 pins remain over 320 ps against 42 before: the wire of the
net, not the driver's threshold, sets the slew. A larger driver changes the
footprint and needs the changed nets routed again, which was not run.

Sign-off at f29cbdc (signoff-r12)
---------------------------------

The make target's sign-off, with ``--record``, ran from 20:51 to 21:42:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 29 pins over; worst u_order.present[508]/SE 0.3455 ns (at most 0.32)
         fail slew/func/TT: 21 pins over; worst u_order.present[508]/SE 0.3338 ns
         fail slew/func/FF: 32 pins over; worst u_order.present[508]/SE 0.3407 ns
         (the same in shift mode)
   PASS  slack        36 of 36 items passed      setup +9.4 ps SS, hold +4.7 ps FF
   PASS  goals        5 of 5 items passed        peak 1000, sustained 800, store latency 9
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rrwc (not signed off): 27 passed; failed: electrical;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off power of the workload is 75.498 mW, static drop 1.72% (limit 2.4%),
mutants 29 of 30 and 19 of 20 in control logic, coverage 100% of lines and
branches, register clock-pin slew 48.9 ps at TT. The locked pending list
allows no row for the electrical check, so the verdict is FAIL and not OPEN.

Own checks of the same make target:

.. code-block:: text

   PASS clock_tree core_clk slow merged: 27139 sinks, insertion 306.8 ps (mean 276.4, earliest 238.2), skew 68.6 ps (limit 80), insertion limit 350
   PASS clock_tree ctrl_clk slow merged: 64 sinks, insertion 263.1 ps (mean 259.7, earliest 256.0), skew 7.2 ps (limit 80), insertion limit 420
   PASS clock_tree core_clk typical merged: 27139 sinks, insertion 246.2 ps (mean 219.5, earliest 187.5), skew 58.7 ps (limit 80)
   PASS clock_tree core_clk fast merged: 27139 sinks, insertion 214.7 ps (mean 189.9, earliest 160.9), skew 53.9 ps (limit 80)
   PASS reset_x: 11 control outputs known for 200 idle core cycles and 800 core cycles of traffic after a 8-cycle reset
   PASS scan_shift: 16 chains, 27193 flops, longest 1809
   PASS vt_share: SLVT 3.02% of standard cells, limit 28%
   PASS power_modes idle: standard cells 4.260 mW, 9.8% of full load (43.600 mW), limit 15%
   PASS power_modes quarter: standard cells 17.000 mW, 39.0% of full load (43.600 mW), limit 40%
   PASS power_modes enable quarter: 8484 cycles, busiest ... u_payload.u_macro.u_enable_counter at 19.4%, limit 30%

Slew stage (commit 3464fb0)
---------------------------

Commit 3464fb0 adds the slew stage (flow/eco_slew.tcl, make target
``6_2_slew`` between the finish stage and the ECO stage). On the finished,
extracted block it splits each net whose loads exceed 290 ps at SS between
copies of its driver, at most 16 loads a group by place, each copy at its
group's centre and fed from the driver's input net, legalizes the copies with
every other cell locked, and routes only the changed nets again, with every
net's guides kept. The trials on r12's finished block, in the r12 clone with
the script copied in:

.. code-block:: text

   trial  guides of unchanged nets   retry after DRT-1231        result
   1      cleared                    none                        stopped at 70% of the first iteration: DRT-1231,
                                                                 u_order.u_commit.u_holdq.data_q[2][113]/SE (net14241)
   2      cleared                    same session, net14241      180 markers, the same in each of 64 iterations
                                     routed again                (changed nets against unchanged ones)
   3      kept                       same session                DRT-1231 at the same pin; the second detailed_route
                                                                 read the stopped run's partial wiring, 162 -> 23,628
                                                                 markers at 80% of its first iteration; stopped
   4      kept                       new session (3464fb0),      0 markers
          (3464fb0)                  net14241 listed

Trial 4 ran flow/eco_slew.tcl of commit 3464fb0 with net14241 in the reroute
file, which is the file that the stage's first try writes when it stops on
DRT-1231 (as trials 1 and 3 did), so it is the stage's second try as make
runs it. Its log and figures:

.. code-block:: text

   eco_slew: 5 nets over 290.0 ps at the slow corner
   eco_slew: net10941 (BUFx10_ASAP7_75t_L, 36 loads, 332.3 ps) split into 4 groups
   eco_slew: net14360 (BUFx5_ASAP7_75t_L, 51 loads, 360.1 ps) split into 4 groups
   eco_slew: net14462 (BUFx6f_ASAP7_75t_L, 66 loads, 317.4 ps) split into 6 groups
   eco_slew: net14580 (BUFx5_ASAP7_75t_L, 45 loads, 326.7 ps) split into 4 groups
   eco_slew: net13995 (BUFx5_ASAP7_75t_L, 42 loads, 318.1 ps) split into 4 groups
   eco_slew: net14241 routed again, as listed by an earlier try
   eco_slew: 17 copies placed, 28 nets routed again
   detailed route: 376 28 19 0 markers (four iterations, 37 min, 8 threads, peak 46.8 GB)
   timing (finished, extracted)
     slow   setup WNS    -27.5  TNS      -78.6  hold WNS     22.7  TNS        0.0
     fast   setup WNS    188.1  TNS        0.0  hold WNS      0.4  TNS        0.0
   timing (slew ECO, extracted)
     slow   setup WNS    -27.5  TNS      -79.1  hold WNS     22.7  TNS        0.0
     fast   setup WNS    188.1  TNS        0.0  hold WNS      0.4  TNS        0.0
   eco_slew summary: 5 nets over 290.0 ps before, 0 after, 17 driver copies, 0 DRC markers

The stage ran from 00:41 to 01:40 UTC. Its memory peak, 46.8 GB of the
machine's 48 GB, leaves almost no room; the router's first trial with 12
threads had reached 45 GB at 70% of its first iteration.

Then the clone was brought to commit 3464fb0. make wrote the stage's stamp
from the committed inputs, which are those that trial 4 ran, and the stage's
outputs were dated after it, so that make took them as built; it redid the
ECO stage, the views and the sign-off with ``SIGNOFF_FLAGS=--record``.
A ``make -n signoff`` issued before that ran the sign-off recipe, which
calls $(MAKE), and started a sign-off on the old final database; it was
stopped within a minute, before it reported anything.

ECO stage at 3464fb0, on the slew stage's database:

.. code-block:: text

   eco summary (ps, extracted wires of the finished block)
     slow setup wns  -27.5 -> 16.6     fast hold wns  0.4 -> 4.7
   eco slew: 0 drivers faster
   eco: 209 cells swapped, no wire changed

Sign-off at 3464fb0 (signoff-r12-slew)
--------------------------------------

The make target's sign-off, with ``--record``, ran from 02:16 to 03:19
UTC with the own checks beside it:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst u_order.u_window.g_bank[1].u_header.write_data[26]/SE 0.2876 ns (at most 0.32)
         slew/func/TT: 0 pins over; worst _133557_/B1 0.2771 ns
         slew/func/FF: 0 pins over; worst _133557_/B1 0.2834 ns   (the same in shift mode)
   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.008908 ns, lnk_data[27] to u_unpack.flit_q[3][27]/D
         hold/func/FF:  0.004688 ns
   PASS  clocks       13 of 13 items passed      register clock-pin slew 48.9 ps at TT
   PASS  ir           2 of 2 items passed        VDD 1.72%, VSS 1.58% (at most 2.4%)
   PASS  goals        5 of 5 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rrwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off power of the workload is 75.498 mW; mutants 29 of 30 and 19 of 20
in control logic (the same two survivors), coverage 100% of lines and
branches. The own checks passed 8 of 8 with the figures of the f29cbdc run
within 0.1 ps and 0.01 points: core tree 306.8 ps latest at SS (mean 276.4),
skew 68.5 / 58.7 / 53.9 ps at SS / TT / FF, control tree 263.1 ps; SLVT
3.01%; idle 9.8% and quarter load 39.0% of 43.6 mW; drop 1.85% (VDD) and
1.65% (VSS) at 1.25 times full load; 16 scan chains flushed; reset_x with
traffic.

``make view-check`` on the views of 3464fb0 (03:20 to 03:28 UTC) passed
159 of 159 items; the flat 5% OCV cost the interface paths 17.4 to 31.4 ps
of slack at SS.

Not run
-------

``signoff run --release`` was not run on this layout, so release 1.1 stays
the last release. No single clean clone of commit 3464fb0 has run every
stage: the stages up to the finish stage ran at e6e2323, and the slew
stage's outputs are those of its trial 4 with the committed script.
