RTL changes after release 1.1
===============================

The RTL changed after release 1.1 for three faults found since, and for the
peak rate with store and load lines at random. Each change was run with
the locked testbench (``signoff run signoff/rrwc.toml --only bench``, named by
its output folder below) before the layout run r12.

Held stores and write credits
-----------------------------

Every pick takes a write credit (an egress line and a tracker entry). A held
store kept the credit of its pick until it entered the combiner, because the
counters took returns only from the combiner and the cancels. With h stores
held, the other sources therefore had (8 - h) credits, each out for about 8
cycles at the link rate, and with eight held no operation of any source was
picked until a retire. The hazards run of the locked testbench shows both
cases.

Commit 500c85c returns the write credit at the hold, with the combiner's
returns, and lets a release leave the hold queue only in a cycle with a write
credit free and no timed-out line waiting, taking one again. Picks stop while
a release waits, as before, so the wait is bounded by the drain of the egress
queue and the tracker. A new assertion checks that a release never takes a
credit beside a pick or a timed-out line.

.. code-block:: text

   run          commit    bench          hazards run
   bench-base   1279e33   16 of 17       hold queue full: a load of another source gave no AR
                                         held stream: 556.0 per 1000 cycles, expected 800
   bench-fix    500c85c   17 of 17       pass

Unknown values after reset
--------------------------

cam_used_q in the scheduler had no reset and loaded only when it differed
from cam_choice_q. In four-state simulation the compare stays unknown, so the
register kept its power-up value, and the first load carried it into the CAM
reservation and from there to the AXI4 valids. The reset_x own check held
every input idle and so passed. It now also sends 800 cycles of loads and
stores with a fabric model (commit bff90e5), and its flop models leave a flop
unknown on an unknown clock edge, as library flop primitives do; with the
models as written for the other checks the fault does not show, because an
unknown edge there loads D.

.. code-block:: text

   netlist (synthesized)           idle   traffic
   1279e33                         PASS   FAIL  lnk_ready unknown from cycle 22, m_axi_awvalid,
                                                m_axi_wvalid, m_axi_arvalid from cycle 16
   500c85c, cam_used_q unmended    PASS   FAIL  same lines
   500c85c                         PASS   PASS  11 outputs known, 229 flits, 132 writes, 78 reads

The registers without reset were then read for the same pattern. Only the
window's load-flag rows reached state flops: a slot that never had an arrival
keeps its power-up flag, and the scheduler's lookahead copied it into
ahead_load_q and head_load_q, masked from the outputs by the present bits. In
a four-state RTL run with the traffic above, the scheduler's window-clock
assertions fired 1,156 times. Commit 642b10e ANDs the flag with the slot's
present bit in the lookahead, and the same run fires none.

Write tracker
-------------

The locked testbench's peak run now draws its store and load lines at random.
A load's read address waited until the counter of its line's 6-bit hash was
zero or its ahead count had drained. With B responses 20 to 150 cycles after
AW, tens of writes are outstanding over 64 counters, so most loads waited for
unrelated writes, the four-entry AR queue filled and the link stalled.

Commit 620bbd9 keeps the full 42-bit line in each of the 128 tracker entries,
with a valid bit, and compares only the AR-queue head's line with them. Placed
in run r11 (commit bcf8441), that compare started at the queue's read pointer
and missed setup by 74.1 ps at the slow corner with ideal clocks, the only
failing endpoint:

.. code-block:: text

   u_egress.u_arq.read_pointer_q[0]/QN  ->  4:1 line mux  ->  fan-out to 128 x 42 compare bits
   ->  128-way OR  ->  u_egress.u_arq.ready_q/D         arrival 964.8  required 890.7  slack -74.1

Commit 11399d6 loads the head's line into its own register as the pointer
moves, so the compare starts from a flop. An assertion checks that it equals
the head entry's line.

.. code-block:: text

   run              commit    peak   sustained   store latency   synthesized cells
   bench-base       1279e33   403.5  800         9               74,588 (release 1.1)
   tracker-bench1   620bbd9   1000   800         9               84,631
   main-probe       11399d6   1000   800         9               see run r12

The tracker adds 4,068 flops and 1,886 um2 at synthesis, and takes the
floorplan from 53.7% to 58% of the core.

Protocol models
---------------

Both Murphi models follow the new credit rule and the line tracker (commits
2499256 and 2dc0ffe, doc/protocol_model.rst). A model with the old credit rule
never reaches the new cover of a pick with every write credit free beside a
held store, and a message model with every line on one hash never reaches the
cover of a read that passes an older write of the other line.

Not checked
-----------

The mutants check still leaves the two survivors of release 1.1 (the egress
enable stuck at 1, and the CAM choice flag stuck at 0 inside the choice
enable), both power-only; the locked testbench cannot be changed to catch
them. The held stream's rate is printed only when it fails, so the figure
after the change is known to be at least 790 per 1000 cycles.
