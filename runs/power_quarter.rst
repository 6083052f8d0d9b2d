Quarter-load power at the tree stage (power-tree-p0 to power-tree-p9)
=====================================================================

The main line with the unit enables (commit e9b0bcb) was rebuilt with the
tree stage of that commit as run p0. Standard-cell power is 40.914 mW at full load,
17.912 mW at quarter load (43.8%) and 4.647 mW at idle (11.4%). Idle meets
the tree-stage aim of 13% and no SRAM is enabled at idle. Quarter load
misses the aim of 37% by 2.77 mW. The busiest SRAM is enabled in 19.4% of
quarter-load cycles against the aim of 30%.

Run e2 of the same RTL gave 41.8%. The tree stage had since moved to
register gate copies of at most 16 registers and halves unit gate copies
whose sinks spread, which took the unit gate copies from 219 to 374 and the
trunk's power to them from 0.965 to 1.755 mW. That costs some two points at
quarter load, and it is not part of the changes below.

Four RTL changes were tried, each in its own run, and then together. With
all of them (run p9) quarter load is 39.0% of full load (38.586 mW) and idle
7.5%. The aim of 37% is still missed, by 0.749 mW. What remains is mostly
the clock network that runs at every load, which section 7 measures.

1 Where quarter-load power goes
-------------------------------

A share counts against the aim by its quarter-load power less 37% of its
full-load power, since the aim is a ratio. The table below ranks the
shares of run p0 by that excess, in mW. Over the whole block the excess is
2.774 mW. The clock levels are those of ``scripts/power_breakdown.py``,
with the trunk shared among its sinks by count.

=================================================  ======  =======  ======  ======
Share                                              Full    Quarter  Idle    Excess
=================================================  ======  =======  ======  ======
Unit gate copies, with their gated nets             3.884    2.654   0.172   1.217
Trunk to the unit gate copies                       1.755    1.755   1.755   1.106
Trunk to register gates on the trunk                1.214    1.214   1.214   0.765
Free-running registers, trunk share, clock pins     1.150    1.150   1.150   0.725
Tree below the unit gates (balance buffers)         1.170    0.772   0.004   0.339
Mux in front of the combiner output register        0.562    0.430   0.004   0.222
Mux in front of the combiner input register         0.522    0.411   0.007   0.218
Register clock pins below unit gates only           0.556    0.364   0.002   0.158
Register gate cells below unit gates                3.599    1.443   0.007   0.111
=================================================  ======  =======  ======  ======

The register gates on the trunk are mostly those of the flit buffer, whose
128 copies draw 0.873 mW in trunk share and cells at every load, because
the flit buffer ran on the free-running clock. Of the 240 free-running
registers, 161 sit in the scheduler, CAM and hold queue (CAM choice and
reservations, credit counters, CAM and hold queue valid bits) and 35 in the
counters. Their next-state logic either reloads them in every cycle or has
a synchronous reset ahead of the enable, and synthesis gives neither form a
leaf gate. The unit gates passed 86.3% (unpack), 68.6% (window), 53.1%
(commit) and 56.0% (egress) of the root's edges at quarter load.

2 Held mux selects (run p2)
---------------------------

The 512-bit muxes in front of the combiner input and output registers
switched with every operation that passed, loaded or not. In the input mux
the store select rose and fell around each store, so each bit moved twice
per operation between the read register and the release path. In the
output mux the line select followed the input valid. At quarter load the
select nets toggled 0.240 times per cycle against 0.180 at full load, where
back-to-back operations keep them still.

Each select now keeps its last value in a cycle that loads nothing: the
data select of the combiner input register (one flop) and the line and
input selects of the output register (four flops), all on the commit clock.
The registers load in exactly the same cycles as before.

3 Unpack enable and flit buffer (runs p1 and p6)
------------------------------------------------

The unpack request was high whenever a flit sat in the buffer, also while a
store header waited for its payload flit or the operation register was
stalled. The flit buffer ran on the free-running clock behind 128 register
gates on the trunk, because a registered enable could not open the gate in
time for the first flit after an idle period.

With enables formed in their own cycle, the flit buffer moves to the unit
clock and the link valid joins the request. Run p1 took the request as a
push, a lane taken or passed over, or an operation register draining. Its
lane decode left the enable 118.5 ps late after ``repair_design``, on the
path from ``u_unpack.lane_pointer_q[0]`` through the header mux to the gate
copies, so that form was not kept.

The kept form registers the wait instead. A flop on the free-running clock
is set when a flit is present and no lane moves and no flit arrives, and
while it is set no lane can move until a flit arrives or the operation
register drains. The request is the link valid, or a flit present without
the wait flop, or with a draining operation register. The operation
register's valid and bank flops (three) move to the free-running clock, so
a register that only empties needs no unit edge. Run p6 took this form
with the push (``lnk_valid`` and the registered ``lnk_ready``) in the
request. In run p8 that push was the unpack enable's worst path (-21.3 ps,
from the input port through three gates and the enable buffers), so the
final form takes ``lnk_valid`` alone, which only differs while the buffer
is full (run p9).

4 Leaf gates for the free-running groups (run p3)
-------------------------------------------------

Each group takes one enable, and its reset enters as a mask on the data, so
that synthesis folds the enable into a leaf gate. The groups are listed
below.

=====================================  =====  =============================================
Group                                  Flops  Loads when
=====================================  =====  =============================================
CAM choice and its valid flag             25  a load head waits at an unblocked source, or
                                              no index is free
CAM choice of the cycle before            24  it differs from the choice
CAM reservations                          24  a load commits, is cancelled or was picked
Credit counters and their tests           27  a credit moves
CAM valid bits and count                  29  a load is inserted or retired
Hold queue valid bits and count           12  a store is held or released
Hold queue release choice                  8  it differs from the next choice
Counter steps and carry flags             35  an event is counted or a step clears
=====================================  =====  =============================================

The CAM choice alternated between two free indexes in every cycle, so that
a load picked in one cycle never finds its index again in the next. No
load can be picked while no load head waits at an unblocked source, so the
choice holds then and still avoids every reserved index. Free-running
registers fell from 240 to 65, and register gates rose from 616 to 625.

5 Clear-only valids (in run p8)
-------------------------------

Two flag groups opened a unit gate for one more cycle only to clear
themselves: the combiner's write and load valids (commit) and the egress
issue count's handshake term (egress, one cycle after every AW). Both
combiner valids and the issue count now run on the free-running clock,
the count with its own leaf gate, and their terms leave the unit requests.
The commit gate then passed 42.6% of edges at quarter load and the egress
gate 47.4%. These changes had no run of their own.

6 Figures by run
----------------

Every run took the RTL of its attempt on top of e9b0bcb through
``make place``, the tree stage and ``make power-tree``. Run p2 holds the mux
selects, p1 and p6 the two unpack forms, p3 the leaf gates, p4 the first
three together with the p1 form, p8 all four with the p6 form and p9 the
final sources. The percentages are ``power_modes``' own, taken from the
tool's design totals to 0.1 mW. The mW rows are the per-instance sums of
the breakdown.

==========================================  ======  ======  ======  ======  ======  ======  ======  ======
Figure                                          p0      p2      p1      p6      p3      p4      p8      p9
==========================================  ======  ======  ======  ======  ======  ======  ======  ======
Quarter load, power_modes (%)                 43.8    42.3    42.3    42.2    43.3    39.8    39.0    39.0
Idle, power_modes (%)                         11.4    11.3     8.8     8.8    10.6     7.3     7.5     7.5
Standard cells, full load (mW)              40.914  40.196  39.768  39.857  40.436  38.443  38.498  38.586
Standard cells, quarter load (mW)           17.912  16.970  16.799  16.819  17.494  15.289  14.978  15.026
Standard cells, idle (mW)                    4.647   4.560   3.509   3.499   4.272   2.791   2.866   2.880
Busiest SRAM enable, quarter load (%)         19.4    19.4    19.4    19.4    19.4    19.4    19.4    19.4
SRAMs enabled at idle                            0       0       0       0       0       0       0       0
Unpack gate, edges passed at quarter load    0.863   0.863   0.624   0.624   0.863   0.624   0.624   0.624
Window gate, edges passed at quarter load    0.686   0.686   0.686   0.686   0.686   0.686   0.686   0.686
Commit gate, edges passed at quarter load    0.531   0.531   0.531   0.531   0.531   0.531   0.426   0.426
Egress gate, edges passed at quarter load    0.560   0.560   0.560   0.560   0.560   0.560   0.474   0.474
Logic, quarter load (mW)                     4.577   3.824   4.553   4.574   4.576   3.788   3.806   3.785
Clock buffers with nets, quarter load (mW)   4.609   4.541   3.427   3.366   4.422   2.999   3.020   3.018
Clock gates with nets, quarter load (mW)     4.290   4.201   4.381   4.446   4.250   4.302   3.992   4.040
Free-running registers                         240     240     240     244      65      65      71      71
Unit gate copies                               374     371     395     398     375     389     386     389
Setup WNS after placement, slow (ps)          28.9    17.0    26.5   -73.6    -8.9    38.2     8.5    17.7
Latest core sink after the tree, slow (ps)   375.2   376.9   375.3   366.6   367.2   364.5   366.2   364.2
==========================================  ======  ======  ======  ======  ======  ======  ======  ======

The slacks below are the worst of ``report_checks`` to the enable pins of
each unit's gate copies, at the slow corner in func mode with placement
parasitics, after ``repair_design`` in the same session. The last row is
``report_worst_slack`` of that session, in ps.

====  ======  ======  ======  ======  ======
Run   Unpack  Window  Commit  Egress   Worst
====  ======  ======  ======  ======  ======
p0     419.4    66.1   -22.6   126.0   -99.7
p1    -118.5    26.1    22.6    37.5  -118.5
p8     -21.3    38.1    51.6  -101.7  -101.7
p9      16.6    76.7   110.9   -10.4   -73.5
====  ======  ======  ======  ======  ======

The baseline already misses on the commit enable and on another path. The
enable slacks move by over 100 ps between runs of the same enable logic
(egress 126.0 ps in p0 against 37.5 ps in p1), because ``repair_design``
buffers each enable as a chain along the 100 to 140 gate copies.

7 Clock network measured, not changed
-------------------------------------

The tree stage was not changed. In run p9 the network that runs at every
load draws 2.351 mW (trunk to the unit gate copies 1.560 mW, trunk to the
register gates on it 0.505 mW, trunk to the free-running registers 0.286
mW). The network below the open unit gates (gate copies with their nets,
balance buffers and register gate cells) draws 4.635 mW at quarter load
against 9.017 mW at full load. The table below gives what a tree change
would remove at full and quarter load, in mW, and the quarter-load share
that would follow from run p9's 38.9% (per-instance sums).

=======================================================  =====  =======  =====
Change                                                   Full   Quarter  Share
=======================================================  =====  =======  =====
Unit gate copies as in run e2 (trunk to them 0.965 mW)   0.595    0.595  38.0%
No balance buffers below the unit gates                  1.094    0.667  38.3%
Both                                                     1.688    1.261  37.3%
=======================================================  =====  =======  =====

Meeting 37% on the network alone needs 0.749 mW less at quarter load with
full load kept, or 1.189 mW less at every load, half of what runs at every
load. The register gate copies' cells below open unit gates draw a further
1.457 mW at quarter load (3.942 mW at full load), and fewer, larger copies
would remove part of that at both loads.

8 Checks
--------

Every new enable has an assertion on the free-running clock that no
register of its group takes a new value in a cycle in which the enable is
0. The unpacker also checks that no lane moves while its wait flop is set,
unless the operation register drains. Two groups load exactly when their
value changes (the CAM choice of the cycle before and the hold queue
release choice), so no term can be missing there. To show that the checks
fail, the bench was built with one term removed at a time and run on six
tests:

=============================================  ======================================  ==============================================
Term removed                                   Runs failed (of quarter, workload,      First check fired
                                               hazards, latency, idle, backpressure)
=============================================  ======================================  ==============================================
unpack, link valid                             all but idle                            flit written with the unpack clock off
unpack, drain beside the wait flop             backpressure                            lane pointer moves with the unpack clock off
unpack, flit arrival in the wait flop          all but idle                            lane taken while the unpacker waits
unpack (p1 form), lane taken                   all but idle                            lane pointer moves with the unpack clock off
CAM choice, lookahead load heads               hazards, backpressure                   load picked while the CAM choice is held
CAM reservations, a picked load                hazards, backpressure                   CAM reservation changes without its load
credit counters, egress credit return          all but idle                            credit counter changes without its load
CAM valid bits, retire                         hazards, backpressure                   CAM valid bit changes without its load
hold queue valid bits, release                 hazards, backpressure                   hold queue valid bit changes without its load
counter steps, a step that clears              all but idle                            counter step changes without its load
=============================================  ======================================  ==============================================

The first row took the final sources, the next two those of run p8 and
the others those of run p4. With no term removed every test passed on each
set of sources.

``signoff run signoff/rrwc.toml --only lock,design,bench,coverage,mutants
-j 4`` on the final sources passed design (14 of 14), bench (17 of 17),
coverage (868 of 868 lines, 382 of 382 branches) and mutants (29 of 30,
control 19 of 20). The lock check was not applicable, since the work tree
has no lock file beside it, and the testbench is unchanged (``git diff
e9b0bcb -- tb`` is empty). The survivors are the egress enable stuck at 1,
as before, and the CAM choice flag stuck at 0 inside the choice enable,
which only reloads the choice in every cycle as before.

9 Commands
----------

.. code-block:: text

   FLOW=build/flow-p9 make place THREADS=4
   CTS_TREE_ONLY=1 FLOW=build/flow-p9 openroad -no_init -no_splash -exit -threads 4 flow/cts.tcl
   make power-tree FLOW=build/flow-p9 TREE_POWER=build/power-tree-p9
   make report STAGE=3_place MODE=func FLOW=build/flow-p9 THREADS=4
   signoff run signoff/rrwc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-func

The other runs differ in the folder name only. The enable slacks came from
a session that reads the tree database as ``load_stage`` does, calls
``report_checks -path_delay max -to [get_pins u_<unit>_gate.u_icg*/ENA]``,
then ``repair_design`` and the same report.

10 Not run
----------

- The clear-only valids had no run of their own, so their share is only
  seen between runs p4 and p8, together with the change of unpack form.
- The full tree stage with timing repair, routing and sign-off timing were
  not run. After ``repair_design`` the egress enable (-10.4 ps) and another
  path (-73.5 ps) miss in run p9, as the commit enable and another path do
  in run p0.
- Power was estimated on placement parasitics at the typical corner only,
  and the gate-level simulation of the sign-off command was not run.
- Placement timing moves by tens of ps between these runs. Runs p3 and p6
  missed by 8.9 and 73.6 ps on window-stage paths from
  ``u_order.arrival_slot``, a start point that their changes do not touch,
  and run p9 keeps 17.7 ps.
- Every run used the tree stage of commit e9b0bcb. The tree stage of
  release 1.1 (trial t18) was not run with these sources.
- The specification's tables of unit enables and of the registers on the
  free-running clock describe the sources before these changes.
