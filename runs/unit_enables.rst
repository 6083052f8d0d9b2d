Unit enables from work in the cycle (place-e2, cts-e2, power-tree-e2)
=====================================================================

The trial's RTL was first built on a side branch (commit d10842d, whose
parent is dbb78af) while the routed runs r5 to r8 and release 1.0 kept the
registered occupancy enables. For release 1.1 the same RTL joined the main
line unchanged, as an RTL change after freeze whose reason is this record.
The figures below are those of the trial on the branch; the main line's own
figures are in the release 1.1 records.

The four unit enables were registered one cycle ahead from occupancy flags
(bitmap not empty, a line open, a hold queue entry, a write in the tracker).
At quarter load these flags are set in nearly every cycle, so the window,
commit and egress gates passed 96%, 96% and 97% of the root's edges in run
power-tree-n2, and quarter load came out at 45.1% of full load against the
tree-stage aim of 37%.

Each enable is now the OR of flops that show that some register under the
gate loads in the cycle, formed in that cycle (specification, section 9,
Table 10). State that only waits takes no edge. Three register groups that
changed in waiting cycles were moved or given enables: the idle counters and
timeout flags of the open lines run on the free-running clock, the CAM
compare result loads only in a fetch cycle and the open-line match only when
an operation enters the combiner next, and the AR queue's ready flags load
only while it holds a load. The reset term stays one edge late, from a flop
that copies the synchronous reset. Quarter load fell to 41.8% and idle rose to
10.0%, so the aim of 37% is still missed.

1 Choice of a same-cycle enable
-------------------------------

A registered enable must predict the next cycle's loads from the current
cycle's next-state logic, which includes the pick (the scheduler's deepest
path), the CAM hold decision and the combiner's leave decision. The
occupancy flags were the cheap superset of that prediction. The same-cycle
OR needs no prediction and no flop, and every term is already a flop or a
compare of a few flops. Its cost is timing: the enable starts at registers
that sit two gates down the tree rather than at a free-running flop.

The first build (e1) took the release term from the hold queue's choice
flops, which also drive the 640-bit release mux. That path left the window
enable 60 ps short at the tree stage. The release request flop equals the OR
of the choice flops (now asserted), and e2 takes it instead. The cancel flag
in the window's term duplicates the scheduler's rewind term in the same
cycle. It is kept so that each unit's term stands alone.

2 Checks
--------

Every unit has assertions, on the free-running clock, that no register group
under its gate would load a new value while the enable is 0 (bitmap rows,
bank write registers, read pipeline, SRAM enables, scheduler heads and
lookahead, CAM, hold queue entries, open lines, output registers, egress
queue, tracker and AR queue). The three checks of the top level remain, with
the AR handshake in place of its registered event, which is formed on the
free-running clock one cycle later. To show that the checks can fail, the
bench was built on the e1 sources with one term removed from a request at a
time:

====================================  ============================================  ==============================
Term removed                          Runs failed (of quarter, workload, hazards,   First check fired
                                      latency, idle, backpressure)
====================================  ============================================  ==============================
unpack, operation register drains     quarter, hazards, latency, backpressure       unpack operation register
window, cancel flag                   none (covered by the rewind term)             none
scheduler, refresh after rewind       hazards                                       scheduler head
scheduler, heads, any source blocked  backpressure                                  window read address
commit, fetch valid                   all but idle                                  CAM compare
combiner, timed-out line              hazards, backpressure                         open line
egress, registered B                  all but idle                                  egress output valid and issue
====================================  ============================================  ==============================

The sign-off command passed the bench and the design checks with the final
sources, and coverage (904 of 904 lines, 383 of 383 branches) and mutants
(28 of 30, control 20 of 20). One survivor is the egress enable stuck at 1,
which only costs power and which the proof did not settle in time.

3 Figures by run
----------------

The runs below took the e2 sources on this branch. The table sets them
beside the runs of commit bccb291.

.. code-block:: text

   place-e2:  [INFO FLW-0130] timing: 3_place func slow corner WNS 28.9 ps TNS 0.0 ps
   cts-e2:    clock gates: 4 unit gates in 219 further copies of at most 10 sinks, 10 beside SRAM clock pins
   cts-e2:    high sinks: 101 register groups, 37 gate groups, 10 SRAMs, 596 balance buffers, target 368.2 ps
   cts-e2:    core_clk  slow    23022    284.2    354.1    400.7    116.5
   power-tree-e2: FAIL power_modes quarter: standard cells 16.100 mW, 41.8% of full load (38.500 mW), limit 37%

=================================================  ===============  ===============
Figure                                             n2 (bccb291)     e2
=================================================  ===============  ===============
Setup WNS after placement, func, slow                      11.7 ps          28.9 ps
Latest core sink after the tree, slow                     473.4 ps         400.7 ps
Worst enable slack at the tree, unbuffered               -511.1 ps        -734.5 ps
Worst enable slack after repair_design, window            391.6 ps          61.3 ps
Enable slack after repair_design, commit                  337.2 ps         115.1 ps
Enable slack after repair_design, egress                  439.8 ps         174.9 ps
Enable slack after repair_design, unpack                  537.1 ps         418.9 ps
Standard cells, full load                                37.872 mW        38.571 mW
Standard cells, quarter load                             17.098 mW        16.109 mW
Standard cells, idle                                      3.195 mW         3.868 mW
Quarter load share (aim 37%)                                 45.1%            41.8%
Idle share (aim 13%)                                          8.4%            10.0%
Window gate, edges passed at quarter load                    0.959            0.686
Commit gate, edges passed at quarter load                    0.958            0.531
Egress gate, edges passed at quarter load                    0.973            0.560
Unpack gate, edges passed at quarter load                    0.911            0.863
=================================================  ===============  ===============

The enable slacks are from ``report_checks`` to the ENA pins of each unit
gate's copies at the slow corner, in func mode, with placement parasitics.
The tree stage stops before repair, so each enable drives its 74 to 77
copies unbuffered. The second set was taken after ``repair_design`` in the
same session, as the full tree stage runs next, without timing repair. The
worst window path runs from a scheduler blocked flag (clock at 378 ps)
through a buffer, AO22 and three OR4 gates and six repair buffers to a copy
whose clock arrives at 1,177 ps.

At quarter load the unit gate cells with their gated nets fell from 2.589 to
1.730 mW and the tree below them from 1.341 to 0.972 mW. The remaining duty
follows from the pipeline. An operation takes the window unit for about five
cycles (window stage, bank write, pick, address, fetch and read overlap), the
commit unit for three and the egress for four or more, and the quarter-load
workload arrives in bursts. The unpack gate stays open while a flit waits in
the buffer, which costs little, because only 47 sinks hang below it.

Idle rose by 0.67 mW, nearly all in the trunk's clock buffers (2.458 to
3.141 mW). The tree stage placed 596 balance buffers against 457 in cts-n2,
and the trunk shares of the free-running registers and of the flit buffer's
register gates rose alike, though the flit buffer did not change. The three
idle counter gates added to the free-running clock and the new placement
both feed this, and the two were not separated.

4 Commands
----------

.. code-block:: text

   signoff run signoff/rrwc.toml --only design,bench
   signoff run signoff/rrwc.toml --only coverage,mutants
   make place FLOW=build/flow-e2 THREADS=4
   make report STAGE=3_place MODE=func FLOW=build/flow-e2 THREADS=4
   CTS_TREE_ONLY=1 FLOW=build/flow-e2 openroad -no_init -no_splash -exit -threads 4 flow/cts.tcl
   make power-tree FLOW=build/flow-e2 TREE_POWER=build/power-tree-e2

The enable slacks came from a session that loads the tree database as
``load_stage`` does, in func mode at the slow corner, and calls
``report_checks -path_delay max -to [get_pins u_<unit>_gate.u_icg*/ENA]``
before and after ``repair_design``. The same session was run on the database
of cts-n2.

``make power-tree`` failed to build the bench on the netlist, because the
testbench includes ``tb/rrwc_reset_length.svh`` and the bench's include
folders in ``design.json`` were empty. They now list ``tb``.

5 Not run
---------

- The full tree stage with timing repair, routing and sign-off timing were
  not run, so the 61 ps of the window enable has not been checked after
  routing, which adds some 10 to 30 ps to the clock.
- Power was estimated on placement parasitics at the typical corner only,
  as in power-tree-n2.
- The gate-level simulation of the sign-off command was not run on the new
  netlist.
- Run e1 (release term from the choice flops) gave the same power within
  0.07 mW (41.7% and 9.9%). Its figures are not tabled.
