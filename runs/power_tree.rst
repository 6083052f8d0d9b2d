Power of the tree stage (power-tree-n2)
=======================================

Run power-tree-n2 estimates idle and quarter-load power on the tree-stage
database of run cts-n2 (``4_1_cts_tree.odb``, commit bccb291), before repair
and routing. The netlist of that database was simulated with the testbench's
three workloads, and OpenSTA took the activity at the typical corner (TT)
with wires estimated from placement in place of an extracted SPEF.
Standard-cell power is 37.872 mW at full load, 17.098 mW at quarter load
(45.1%) and 3.195 mW at idle (8.4%). Idle meets the tree-stage aim of 13%
with margin, and quarter load misses the aim of 37% by 3.09 mW.

Quarter load misses because the unit gates stay open. They pass 91% to 97%
of the root's edges at quarter load, so the trunk, the 223 unit gate copies
and the 294 balance buffers below them draw 6.384 mW at quarter load against
6.442 mW at full load. The register gates do close (4.5% of edges on average
at quarter load), and what they feed falls with the load.

1 Method
--------

``make power-tree`` writes the netlist of the given database with the finish
stage's renaming of nets that share an instance's name (699 nets), and saves
the renamed database beside it, so that the SAIF names match the session's
nets. ``scripts/power_modes.py --parasitics placement`` builds the bench on
that netlist with Verilator and runs the workload, quarter and idle tests.
Each run's power comes from a session of ``scripts/power_breakdown.tcl``
with ``PARASITICS=placement``, which reads the platform's layer RC, sets the
clock wires to M5 (``set_wire_rc -clock -layer M5``) and runs
``estimate_parasitics -placement``, as the back-end stages do.
``scripts/power_breakdown.py --parasitics placement`` groups the tables.

With the option, no SPEF may be given, and the scripts stop when the
database is missing, when under 90% of the pins are annotated, or when a
loaded driver has no parasitics. A session given the idle SAIF cut to its
first 71 nets stopped at 0.0% annotation, and calls with a missing database
or with a SPEF stopped before loading. Without the option, the routed path
still requires a SPEF, and on the layout of run route-r1 it gave the same
reports as power-r1 and the earlier power check (idle and quarter load at
23.1% and 50.3% of full load). Each session found the following:

.. code-block:: text

   activity annotated on 100.00% of 311467 pins
   106 drivers without parasitics, none with a load
   23078 registers
   92312 register pins held still

The check verdicts of ``power_modes.py`` are listed below. They use the
tool's design totals, which carry three digits (45.2% and 8.5% against the
per-instance 45.1% and 8.4%).

.. code-block:: text

   PASS power_modes idle: standard cells 3.200 mW, 8.5% of full load (37.800 mW), limit 13%, placement parasitics
   FAIL power_modes quarter: standard cells 17.100 mW, 45.2% of full load (37.800 mW), limit 37%, placement parasitics
   PASS power_modes enable quarter: 8484 cycles, busiest ...g_bank[0].g_lane[0].u_payload.u_macro... at 19.4%, limit 30%
   PASS power_modes enable idle: 3512 cycles, 0 of 10 macros enabled
   FAIL power_modes: 1 limits missed

2 Clock structure
-----------------

The clock structure found in the netlist is listed below.

==========================================  ======
Item                                        Count
==========================================  ======
Tree cells above every gate (trunk)            298
Balance buffers below the unit gates           294
Unit gates, with their copies                  223
Register gates below unit gates              1,353
Register gates on the trunk                    165
Registers below register gates              22,340
Registers below unit gates only                501
Free-running registers                         237
==========================================  ======

3 Power by group
----------------

The groups below are in mW, with each figure as a share of the full load's
standard-cell total. They are defined as in the power breakdown of the
routed block (power-r1).

=========================================  =======  =======  =======  =======  =======  =======
Group                                      Full     %        Quarter  %        Idle     %
=========================================  =======  =======  =======  =======  =======  =======
Clock buffers and inverters, with nets       3.815     10.1    3.794     10.0    2.458      6.5
Clock gates (ICG), with gated nets           6.148     16.2    4.137     10.9    0.204      0.5
Register clock pins                          6.422     17.0    2.256      6.0    0.311      0.8
Register data and output nets                8.299     21.9    2.299      6.1    0.049      0.1
Combinational logic                         13.065     34.5    4.485     11.8    0.029      0.1
Leakage, clock tree                          0.002      0.0    0.002      0.0    0.003      0.0
Leakage, clock gates                         0.007      0.0    0.008      0.0    0.008      0.0
Leakage, registers                           0.065      0.2    0.066      0.2    0.065      0.2
Leakage, combinational logic                 0.049      0.1    0.051      0.1    0.067      0.2
Standard cells                              37.872    100.0   17.098     45.1    3.195      8.4
SRAM macros, dynamic (Liberty model)        27.872            27.423             0.105
SRAM macros, leakage (Liberty model)         1.289             1.289             1.289
=========================================  =======  =======  =======  =======  =======  =======

4 Clock power by level
----------------------

Clock power is split below by level, in mW. A trunk cell's power is shared
among the gates and registers at the end of its branch by their count. A
gate row holds the gate cells and their gated nets, so the unit gate copies
carry the wires and clock pins of the register gates below them.

==============================================  =======  =======  =======
Level                                           Full     Quarter  Idle
==============================================  =======  =======  =======
Trunk to unit gate copies                         0.892    0.892    0.892
Trunk to register gates on the trunk              0.903    0.903    0.903
Trunk to free-running registers                   0.615    0.615    0.615
Trunk to dummy loads                              0.044    0.044    0.044
Unit gate copies, with gated nets                 2.626    2.589    0.112
Balance buffers below unit gates                  1.362    1.341    0.005
Register gates below unit gates                   3.017    1.354    0.006
Register gates on the trunk                       0.505    0.194    0.086
Register clock pins below register gates          5.545    1.388    0.026
Register clock pins below unit gates only         0.594    0.585    0.002
Free-running register clock pins                  0.283    0.283    0.283
Clock total                                      16.385   10.187    2.974
==============================================  =======  =======  =======

At idle, the trunk draws 2.454 mW, which is 77% of the idle power. The
closed unit gate copies and everything below them draw 0.151 mW. The rest is
the free-running register clock pins (0.283 mW), the register gates on the
trunk (0.086 mW), leakage (0.143 mW) and 0.078 mW of data and logic.

At quarter load, clock power is 10.187 mW of 17.098 mW. The trunk, the unit
gate copies and the balance buffers below them (6.384 mW) do not fall with
the load. Register gate cells draw 1.548 mW and register clock pins
2.256 mW, data 2.299 mW, logic 4.485 mW and leakage 0.127 mW. To reach 37%
with the full load unchanged, quarter load must fall to 14.013 mW.

The share of the root's edges that pass each gate is given below.

=================================  =======  =======  =======
Gate                               Full     Quarter  Idle
=================================  =======  =======  =======
u_unpack_gate                        0.969    0.911    0.004
u_window_gate                        0.973    0.959    0.004
u_commit_gate                        0.973    0.958    0.004
u_egress_gate                        0.984    0.973    0.004
Register gates, mean                 0.178    0.045    0.001
=================================  =======  =======  =======

5 Against the routed fold
-------------------------

The table below sets this estimate beside the routed block of run route-r1
(power-r1), which had every register gate folded onto the trunk. The two
differ in stage and in wires as well as in structure, so the comparison
shows the direction only.

=============================  =============  =============
Figure                         power-r1       power-tree-n2
=============================  =============  =============
Full load, standard cells          44.735 mW      37.872 mW
Quarter load, standard cells       22.532 mW      17.098 mW
Idle, standard cells               10.326 mW       3.195 mW
Quarter share of full load             50.4%          45.1%
Idle share of full load                23.1%           8.4%
Clock buffers at idle               8.854 mW       2.458 mW
=============================  =============  =============

6 Commands
----------

The run was made from the repository's root with the Liberty copies of run
cts-n2. Its activity was simulated by the build and run functions of
``scripts/power_modes.py``, called ahead of the target, and the target then
took that activity:

.. code-block:: text

   make power-tree FLOW=build/flow-n2 TREE_ODB=build/flow-n2/4_1_cts_tree.odb \
       TREE_POWER=build/power-tree-n2 TREE_REUSE=--reuse

The same target without ``TREE_REUSE``, run from a copy of commit 6bebafb
with these scripts (``TREE_POWER=build/power-tree-n2-rerun``), took
20 min 35 s: 11 minutes for the bench build with 4 threads, 5 minutes for
the three tests and 5 minutes for the three sessions and the grouping. Its
netlist and its three SAIF files are identical to those of power-tree-n2,
and so are its tables. The tables come from ``build/power-tree-n2/breakdown.txt``
and ``power/breakdown.json``.

8 Tree stage of run r5
----------------------

The same target on the tree stage of run r5 (commit 5cb2e1b: the flow's own
core tree, register gate copies of at most 16 registers, 1,516 copies more
than synthesis made), run power-tree-r5:

.. code-block:: text

   PASS power_modes idle: standard cells 3.860 mW, 9.7% of full load (40.000 mW), limit 13%, placement parasitics
   FAIL power_modes quarter: standard cells 19.200 mW, 48.0% of full load (40.000 mW), limit 37%, placement parasitics

   Clock buffers and inverters, with their nets    4.399   11.0%    4.380   10.9%    3.060    7.6%
   Clock gates (ICG), with their gated nets        7.727   19.3%    5.603   14.0%    0.260    0.6%
   Register clock pins                             6.392   16.0%    2.246    5.6%    0.307    0.8%

Idle stays within its aim. Quarter load rose from 45.1% to 48.0%, since the
gate copies' clock pins and gated nets (5.60 mW at quarter load, 4.14 mW in
power-tree-n2) toggle whenever their unit gate passes an edge, and the unit
gates still pass 91% to 97% of edges at quarter load. The smaller copies were
taken for the clock slew limit (runs/clock_structure.rst, trial x7).

9 Tree stage of trial x8
------------------------

The same target on the tree stage of trial x8 (gate copies halved while their
sinks span over 45 um, gate SE pins under buffers; runs/clock_structure.rst),
run power-tree-x8 with its own activity (no ``TREE_REUSE``):

.. code-block:: text

   PASS power_modes idle: standard cells 4.650 mW, 11.4% of full load (40.900 mW), limit 13%, placement parasitics
   FAIL power_modes quarter: standard cells 20.100 mW, 49.1% of full load (40.900 mW), limit 37%, placement parasitics

   Clock buffers and inverters, with their nets    4.996   12.2%    4.979   12.2%    3.836    9.4%
   Clock gates (ICG), with their gated nets        8.075   19.7%    5.919   14.5%    0.267    0.7%
   Register clock pins                             6.384   15.6%    2.244    5.5%    0.307    0.8%

Against the tree of r5, the clock buffers and their nets take 0.78 mW more
at idle (3.836 against 3.060 mW): the 39 further unit gate copies pushed the
core tree's gate sinks past 512, so halving made 115 leaves and 32 branches
where r5 had 80 and 16. The gate copies and their nets take 0.32 mW more at
quarter load. Idle rose from 9.7% to 11.4% and quarter load from 48.0% to
49.1%. This tree was kept for its clock pin slew, insertion and skew
(runs/clock_structure.rst), with quarter load missed either way.

10 Not measured
---------------

- Wires are estimated from placement (Steiner trees with the platform's
  layer RC), with no coupling and no detours. The routed block will differ.
- The database precedes repair, so the buffers and resizing of the repair
  steps, hold buffers included, are missing from the logic and data power.
- Only the typical corner was analysed, and the SAIF covers the whole
  simulation including reset.
- Register clock pin power is approximated as in power-r1, with every
  register pin but CLK held still.
- The SRAM figures are the Liberty model's, not the specification's 4 mW per
  macro at one access per cycle.
- The unit of a clock tree cell in ``scripts/power_breakdown.py`` depended on
  the order of a Python set, because a set shared with the parent cells was
  emptied while it was read. The script now reads it without change, and
  its unit table is the same from call to call (shared trunk 1.706 mW at
  full load, against 2.033 and 2.118 mW in two calls before the change). The
  group and level tables were not affected. The unit table of power-r1 was
  not recomputed.
