Scan order, gate folding and the clock tree
===========================================

Runs of this record start from the netlist of commit 7ce3bf6 (RTL unchanged
since), synthesized by ``make synth``, with the flow of the commit named in
each section. All ran with 8 threads unless said otherwise.

Gate folding (place-fold)
-------------------------

``flow/gates.tcl`` gives every register gate under a unit gate the unit
gate's clock and the AND of both enables (522 gates; the unit gates keep 45,
190, 7 and 1,300 registers). Placement at the same outline and density:

.. code-block:: text

   place-rtl-timing (7ce3bf6)   worst slack max -32.25   tns max -90.22
   place-fold                   worst slack max  11.20   tns max   0.00

Global route of the placement
-----------------------------

Three congestion rounds of the global router, with the platform's 0.25
adjustment on M2 to M7, tree not built (``grt-probe-fold``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              955146        797107           83.45%            16 /  1 / 267270
   M3             1364132        863236           63.28%             2 / 12 / 20409
   M4             1044246        889396           85.17%            14 /  1 / 226030
   M5             1157219        672839           58.14%             2 /  8 / 12341
   M6              870383        667947           76.74%            12 /  1 / 84065
   M7              878824        340313           38.72%             2 /  9 / 7753
   Total          6269950       4230838           67.48%            48 / 32 / 617868
   [INFO GRT-0018] Total wirelength: 2732027 um

A lower target density (0.45, ``grt-probe-fold-d45``) made it worse: 2,993,849
um of wire and an overflow of 728,036. Horizontal demand was over four times
vertical demand. Summing each net's bounding box over the placed database,
the nets of neither clock, port nor SRAM spanned 1,284,773 um in x against
293,433 um in y, and 7,974 nets spanned more than 60 um in x, most of them
with three or four pins at one height, such as:

.. code-block:: text

   _024708_   u_unpack.flit_q[1][473]/QN (28.6, 115.8)  ->  u_order.u_commit.u_holdq.line_q[0][106]/SI (155.4, 115.8)
   _011552_   u_egress.queue_q[3443]/QN (170.5, 142.8)  ->  op_data[449]/SI (45.6, 142.3)

These are scan links. The stitch ordered flops in bands of 4.32, but divided
the location in database units by the band in um, so each band was one
placement row and each chain ran row by row across the whole block. With the
band in database units (commit 352820b), the 16 chains measure 2,141 to 3,356
um from flop to flop (80 um for the control chain), and placement reached
(``place-scanfix``):

.. code-block:: text

   worst slack max 57.69
   tns max 0.00
   Design area 27796 um^2 54% utilization.

and the global router found no overflow (``grt-probe-scanfix``):

.. code-block:: text

   M2              954287        241388           25.30%             0 /  0 /  0
   M3             1364132        492790           36.12%             0 /  0 /  0
   M4             1044246        212284           20.33%             0 /  0 /  0
   M5             1157219        254240           21.97%             0 /  0 /  0
   M6              870383         58677            6.74%             0 /  0 /  0
   M7              878824         65075            7.40%             0 /  0 /  0
   Total          6269091       1324454           21.13%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 931138 um
     slow   setup WNS     23.0  TNS        0.0  hold WNS     12.6  TNS        0.0

Clock tree trials
-----------------

Tree only, latencies at the sinks on placement parasitics, core_clk (the mean
of early and late arrival; skew is latest minus earliest):

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - Mean (slow)
     - Latest (slow)
     - Skew slow / fast
   * - cts4 (earlier session)
     - two gates in series, one tree per gate
     - 640.7 ps
     - 765.8 ps
     - 199.4 / 144.2 ps
   * - ctstry
     - folded gates, split to 24 registers, one tree per gate
     - 445.0 ps
     - 505.5 ps
     - 105.0 / 70.0 ps
   * - cts-t3
     - tree to the gates only, split to 16, SLVT trunk
     - 358.8 ps
     - 431.2 ps
     - 180.9 / 111.4 ps
   * - cts-t4
     - as t3, free-running registers delayed, ICGx4 at SRAMs
     - 359.6 ps
     - 411.5 ps
     - 76.6 / 58.6 ps

In ctstry every gate still got a tree of its own, two buffer levels below
the gate, and the builder delayed other branches to match (three delay
buffers on a traced path). In cts-t3 the gates are the tree's sinks; the
latencies then fell into two groups: 22,500 sinks between 340 and 380 ps, and
215 registers without a gate at 240 to 280 ps, which the t4 stage delays
(27 buffers in 9 groups, within 12 ps of the mean).

The traced path of cts-t4 at the slow corner: the root mux and the first
buffer take about 105 ps to cross half the block from the west clock pin, the
six trunk levels take 30 to 35 ps each in SLVT, the leaf buffer 34 ps and the
gate 36 ps.

Setup repair after the tree ended at +0.045 ps on placement parasitics
(cts-t4). Before it, the worst paths ended on split gates' enables, whose
folded AND drove the enable of up to 60 copies across the block unbuffered
(265 ps and 261 ps of wire). Hold repair then stayed at -21.8 ps (with a
10 ps margin) on SRAM write-data pins for over 5,000 iterations: the SRAM
gate, at the end of a leaf net in a pin channel, clocked the SRAM 47 ps after
its write registers at the fast corner, against a 50 ps hold time:

.. code-block:: text

   fast  u_order.u_window.g_bank[0].u_header.write_data[22]/CLK  207.6
         ... u_macro/wd_in[22]  arrival                         254.8
         u_window_gate.u_icg_split_5/GCLK -> u_macro/clk        258.8
         library hold time 50.0, slack -38.3 (before repair)

The run was stopped, and the SRAM gates now take the net that feeds their
leaf buffer (run cts-t5).

Tree and repair (cts-t5)
------------------------

The flow of commit 0445e6c with the SRAM gates one buffer up, on the
placement of place-scanfix. After the tree, before repair:

.. code-block:: text

   clock tree (after the tree)
     clock     corner  sinks      min     mean      max     skew
     core_clk  fast    23031    207.1    226.5    265.8     58.6
     ctrl_clk  fast       64    224.3    226.0    227.8      3.5
     core_clk  slow    23031    336.4    359.9    411.5     75.0
     ctrl_clk  slow       64    349.6    352.3    355.9      6.3
     slow   setup WNS   -372.4  TNS  -177391.9  hold WNS    -61.0  TNS   -74044.3
     fast   setup WNS     36.7  TNS        0.0  hold WNS    -45.5  TNS   -67716.1

After setup repair, then hold repair with a 10 ps margin (2,155 hold buffers;
RSZ-0064, the last endpoints within the margin were left):

.. code-block:: text

     slow   setup WNS      0.0  TNS        0.0  hold WNS     -1.8  TNS       -2.1
     fast   setup WNS    133.6  TNS        0.0  hold WNS    -17.9  TNS     -346.2
   threshold share (after repair): LVT 85.9%  RVT 13.9%  SLVT 0.2% of 88996 cells
   Design area 29363 um^2 57% utilization.

The control tree took 5 delay buffers at its root (gap 114.6 ps before, 8.6 ps
after). The SRAM write-data hold misses of cts-t4 did not return.
