Clock and path drift from the estimates to routing (run r8)
============================================================

The core tree of run r8 (commit 1f55f49) runs from the root mux through a
BUFx16f drive buffer and a repeater to the centre BUFx24, which drives eight
quadrant BUFx24 (``core_tree_1_*``) on one net. Each quadrant buffer drives
four or five branch BUFx16f (``core_tree_0_*``), each branch drives leaf
BUFx12f, and the leaves drive the unit-gate copies and the register gates.
This record compares the clock arrival of every trunk cell and the 20 worst
setup and hold paths in three views of that run:

- the tree stage, ``4_cts.odb`` with placement parasitics and
  ``set_wire_rc -clock -layer M5``, as ``load_stage`` sets them
- global route, ``5_1_grt.odb`` routed again with the route stage's settings
  and ``estimate_parasitics -global_routing``
- the routed block before the ECO, ``6_1_finish.odb`` with
  ``6_1_finish.spef``, one corner a session

Every session read ``constraints/rrwc.sdc`` in func mode. Arrivals are core_clk
rises, midway between early and late, in ps.

1 Results
---------

The finished block was reproduced exactly (setup -11.4 ps at the slow corner,
hold -16.0 ps at the fast one). The database does not keep the route stage's own
global routes, so the block was routed afresh. That gave setup -8.0 ps and
fast-corner hold +7.4 ps, against +9.5 and +9.7 ps in the stage's log, and its
worst setup path (``m_axi_awready`` to a clock-gate enable) is not one of the
finished block's worst. On the finished block's worst endpoint it gave +9.9
ps. Its clock tree's mean and latest sink are within 1.3 ps of the log's
(335.7 and 378.8 against 337.0 and 377.6 ps).

.. code-block:: text

   clock tree (tree)
     core_clk  slow    23024    278.0    343.2    387.7    109.7
   clock tree (grt)
     core_clk  slow    23024    273.5    335.7    378.8    105.3
   clock tree (routed slow)
     core_clk  default  23024    268.6    324.2    360.7     92.1
   clock tree (routed fast)
     core_clk  default  23024    183.5    219.7    248.8     65.3
   grt slow     setup WNS     -8.0 TNS      -57.4 hold WNS     31.9 TNS        0.0
   grt fast     setup WNS    138.7 TNS        0.0 hold WNS      7.4 TNS        0.0
   routed default  setup WNS    -11.4 TNS      -43.1 hold WNS     10.3 TNS        0.0
   routed default  setup WNS    155.3 TNS        0.0 hold WNS    -16.0 TNS     -818.7

The next table gives the mean arrival at the clock input of each trunk level,
with the range over the level's cells of the routed minus the global-route
value.

============== ===== ======== ======= ========== ====================
Level input    Cells Tree, SS GRT, SS Routed, SS Routed minus GRT, SS
============== ===== ======== ======= ========== ====================
Centre         1     96.4     83.7    83.3       -0.4
Quadrant       8     163.2    149.2   145.0      -9.5 to +6.1
Branch         32    208.9    196.1   188.8      -17.1 to +5.4
Leaf           115   236.6    224.6   215.9      -21.0 to +5.0
Unit-gate copy 377   263.4    253.0   244.1      -23.0 to +4.2
Register gate  2273  305.8    297.1   286.9      -26.1 to +3.3
============== ===== ======== ======= ========== ====================

At the fast corner the same levels read 67.2, 121.1, 152.8, 171.5, 189.3 and
213.6 ps on the tree stage, and 57.6, 107.1, 137.5, 155.9, 175.2 and 199.9 ps
routed. Of the tree stage's excess over routing at the centre, 5.2 ps is the
root mux, which setup repair at global route moved from LVT to SLVT.

2 Cause
-------

The quadrant level carries the spread. The centre net is one Steiner net of
425 um to eight buffers up to 142 um away, and the delay to each load follows
the branching the router chose. The wire delay from the centre to each quadrant
at the slow corner, in ps, reads:

============= ==== ==== ====== ===================
Quadrant      Tree GRT  Routed Routed path R (ohm)
============= ==== ==== ====== ===================
core_tree_1_0 36.6 33.2 24.0   1763
core_tree_1_1 19.3 24.3 23.0   947
core_tree_1_2 41.0 42.7 34.8   2672
core_tree_1_3 31.8 32.6 27.7   1275
core_tree_1_4 34.2 30.4 21.9   1137
core_tree_1_5 34.1 32.2 22.6   1697
core_tree_1_6 27.8 33.1 33.8   1303
core_tree_1_7 35.4 38.0 43.9   2202
============= ==== ==== ====== ===================

At the fast corner the routed wire to core_tree_1_7 takes 43.8 ps and the one
to core_tree_1_5 22.9 ps, against 38.2 and 32.4 ps at global route. Routed,
core_tree_1_7 shares about 1,000 ohm of wire with core_tree_1_6 on an eastern
branch that holds 18.1 of the net's 24.2 fF of coupling, while core_tree_1_0,
1_4 and 1_5 hang on a western branch with 2.0 fF of coupling. The Elmore delays
of the extracted net (44.8 ps to 1_7, 19.4 ps to 1_5) agree with the timing.
The path resistances to these two differ by 8% or less between global route
and routing, so the change is in where the capacitance sits.

Length, layers and R per micron are not the cause. The next table sums the
trunk nets of each level.

================== =========== ============ ======== ========= =============== ========== =========
Trunk nets         Routed (um) Steiner (um) GRT (um) HPWL (um) M4/M5/M6/M7 (%) R (ohm/um) C (fF/um)
================== =========== ============ ======== ========= =============== ========== =========
Root run           117.9       119.1        123.7    118.2     50/10/41/0      18.2       0.189
Centre to quadrant 425.0       422.2        436.1    300.7     14/46/27/13     18.3       0.154
Quadrant to branch 772.3       769.5        816.8    671.8     35/41/20/3      21.5       0.150
Branch to leaf     1528.1      1498.8       1685.5   1387.7    40/46/9/2       26.4       0.161
Leaf to gate copy  2644.6      2629.2       n/a      2151.4    44/45/7/0       30.1       0.166
================== =========== ============ ======== ========= =============== ========== =========

Routed lengths are within 2% of the Steiner estimate, and global route put
nearly the same share on each layer as the router did. R and C in the table
are extracted totals over routed length, vias included. The extracted R of
every level is within 6% of the platform's layer and via resistances
(``set_layer_rc``), and the extraction rules' own 18.0, 19.0, 11.9 and 12.5
ohm/um on M4 to M7 are close to them. Vias are 30% of the branch nets' R and
38% of the leaf nets'. The extracted C is 8 to 16% under the layer values of
the platform's RC settings (the root run 4% over), although 37 to 52% of it is
coupling, so global route puts each level below the quadrants 1 to 3 ps late.

The tree stage adds one error of its own. The estimator gives the clock wire
RC only to nets of type CLOCK that reach no register clock pin, and the three
root-run nets made by ``insert_buffer`` are of type SIGNAL, so they were
estimated at 32.3 ohm/um. That put the centre input 13.1 ps late at the slow
corner (5.2 ps of it the root mux swap).

3 Worst paths
-------------

The 20 worst setup endpoints of the finished block at the slow corner lose
16.8 ps on average from global route to routing. Their launch clock arrives
10.3 ps earlier and their capture clock 13.7 ps earlier, and the data paths
take 13.9 ps longer. On ``op_bank[1]`` to ``u_order.u_sched.picked_q[5]``
(-11.4 ps) the launch through core_tree_1_0 gains 15.8 ps, the capture through
core_tree_1_5 loses 18.8 ps and the data path 17.8 ps. On
``u_order.read_valid`` to the enable of ``_119567__split_49`` (-7.0 ps) the
data path takes 40.8 ps more, 26 ps of it at one load of net8974, a 28-pin net
whose routed path resistance to ``_107743_/A`` is 3,575 ohm against 2,431 at
global route. Over the 39,647 nets whose names match in both SPEF files,
extracted and global-route capacitances agree (ratio of sums 1.00 for the
16,438 nets over 2 fF), so this is scatter on single nets.

The 20 worst hold paths at the fast corner all launch through core_tree_1_5
and capture through core_tree_1_7. They lose 30.2 ps from global route: the
launch clock is 18.9 ps earlier (8.4 ps at the quadrant wire), the capture
clock 2.1 ps later (6.5 ps at the quadrant wire), and the data 8.4 ps faster.

4 Fix
-----

Every net from the root muxes down through buffers and clock gates is typed
CLOCK after the last ``insert_buffer`` of the tree stage, ahead of the
balancing loop (624 nets on ``4_cts.odb``), as flow/cts.tcl now does in its
section on the clock net type. Global route types the clock nets itself, so the route stage
needs no change. The M5 wire RC stays, because the measured values (17.7
ohm/um and 0.157 fF/um without vias) put the tree stage 14.5 ps early at the
registers. The centre buffer is then split into one copy for each quadrant, so that
every trunk wire is a two-pin net. The two-pin nets of the root run matched routing within 1.4 ps
on the tree stage and 1.3 ps at global route, where the wires of the
eight-load centre net were off by 8.6 and 6.5 ps rms. Until that is in, the
hold margin at global route must cover the 36 ps that the worst hold paths
lost (it is 15 ps). The setup loss is mostly data-path scatter of up to 41 ps
on single nets, which repair on the extracted block catches better than a
margin.

The next table gives the error of the tree-stage estimate against routing at
the slow corner, with the three cells that repair swapped set as routed. Clock
gates are the 2,650 unit-gate copies and register gates.

=============================== ============== ============== ==============
Estimate minus routed, SS (ps)  Current        CLOCK typing   Quadrant wires
                                                              exact
=============================== ============== ============== ==============
Centre input                    +7.9           +0.2           +0.2
Clock gates, mean               +13.7          +3.9           +3.4
Clock gates, range              -0.3 to +36.0  -10.2 to +26.2 -4.2 to +15.3
Clock gates, rms                16.9           10.6           4.5
Flops, mean                     +13.7          +3.9           n/a
Flops, range                    -2.7 to +36.1  -12.5 to +26.3 n/a
=============================== ============== ============== ==============

The last column removes the error that the quadrant wires add, which is what
two-pin quadrant nets should come close to, so typing and the split together
are expected to bring the clock gates within 4.5 ps rms of routing. The tail
to +15 ps comes from the five-load branch nets, which the same split of each
quadrant buffer would remove. At global route the levels below the quadrants
stay 1 to 3 ps late each (7.9 ps at the gates on average) from the layer
capacitance, which moves both sides of most paths alike. Splitting the centre on the tree
stage alone put the centre input 14 ps later (seven more BUFx24 inputs at the
end of the 59 um root wire) and spread the quadrant inputs over 28 ps at the
fast corner, so the repeater must stand beside the copies and the tree stage
must balance the quadrant wires.

5 Open
------

The split centre was not routed, so its effect on routed arrivals is an
expectation from the two-pin root nets. Non-default rules and a layer range
for the trunk, which would lower the coupling share and the resistance, were
not tried. The errors below the quadrants (branch level up to 7.2 ps on the
tree stage) were left as they are. Global route was rerun from
``5_1_grt.odb`` and is not the route stage's own result. Guides read back with
``read_guides`` give no parasitics, and a SPEF written by the estimate and read
back gave -3.7 ps where the session gave -8.0 ps, so neither was used.

6 Adopted for release 1.1
-------------------------

The tree stage of release 1.1 types the clock nets as above and splits the
centre buffer into four copies rather than one for each quadrant buffer,
because fifteen copies at the end of the root wire put the latest sink 33 ps
later at the tree stage (trial t3 against t3b, runs/tree_release_1_1.rst). Hold
repair at global route keeps 30 ps of margin (route_hold_margin in
flow/back.tcl) in place of 15.

