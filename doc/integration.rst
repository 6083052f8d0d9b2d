================
rrwc Integration
================

1 Block in the Chip
===================

The accelerator carries sixteen rrwc blocks, one per 400G scale-up port. Each
is a flat hardened block of 200.88 x 266.76 um, placed between the port's
link-layer tile on its west edge and the fabric router across the tile on its
east edge. The AXI4-Lite master, the reset and clock sources and the scan
ports reach it on the south and west edges, as the Specification, section
12.4, gives. The outline was fixed at RTL freeze (Specification, section
12.1).

2 Clocks
========

core_clk runs at 1.06 GHz and ctrl_clk at 530 MHz. ctrl_clk must be divided
from core_clk's source outside the block, synchronous to it with rising edges
aligned, because the block reads its counters over a synchronous 2:1 crossing
with no synchronizer. The block's constraints define both clocks at their pins
with edges aligned, so any offset between the two pins is outside its timing
and must be covered by the chip's clock plan. test_clk runs at 100 MHz and is
used only for scan shift. Both functional clocks must run during either reset.

3 Resets
========

core_rst_n must be shared with the link-layer tile and the fabric's AXI4 port,
as AXI4 requires of both ends of an interface, and ctrl_rst_n with the
AXI4-Lite master. Both are active low and may be asserted asynchronously,
since each is synchronized inside the block. Table 1 gives the minimum
lengths.

.. table:: Table 1. Reset lengths

   ==========  ============================  ===========================================
   Reset       Minimum low                   Shared with
   ==========  ============================  ===========================================
   core_rst_n  4 core_clk cycles (3.77 ns)   link-layer tile, fabric AXI4 port
   ctrl_rst_n  4 ctrl_clk cycles (7.54 ns)   AXI4-Lite master
   ==========  ============================  ===========================================

After a core reset the link layer must restart every source at sequence 0.
The unit that drives rr_valid and rr_id must drop its pending retires on a
core reset, because a retire from before the reset could free an ARID that is
in use again.

4 Test
======

test_mode is static. It is 0 in functional operation and 1 in test, where it
selects test_clk at the roots of both clock trees. scan_en is 1 during shift
and 0 otherwise, and it also opens every clock gate while it is high. The 16
chains are built from SDFH flops, which have only a QN output, so each chain
inverts once for each flop. Chains 0 to 14 are on the core tree and chain 15
on the control tree.

5 AXI4 Usage
============

Every write uses AWID 0, so the fabric completes writes and returns B
responses in issue order. The fabric must return BID 0 and answer every AW
with one B. Each read uses as ARID the index of the CAM entry that holds it,
from 0 to CAM_DEPTH - 1. An ARID is used again only after its read is retired.
The block has no R channel. Read data goes from the fabric to its consumer,
which retires each read once, after the data has been delivered, with a
one-cycle pulse on rr_valid and the ARID on rr_id. Every access is one beat of
64 bytes with INCR burst type. The block drives no lock, cache, protection,
QoS or region signals, and the fabric port takes its own defaults for them.

The write tracker holds 128 writes. The block sustains 0.8 writes per cycle
while a write's round trip from its pick to its B response stays within about
160 cycles, which is a B latency of up to 150 cycles after the AW handshake.
Beyond that the write rate is 128 divided by the round trip in cycles. A read
also holds its CAM entry until the consumer retires it, so slow retires stall
reads first and then, once a source's window fills, the link. The sustained
rate of 0.8 operations per cycle also assumes that the switch planes displace
most operations by only a few sequence numbers. With displacements spread
evenly up to 15 it falls to about 0.68 (Specification, section 15).

6 Port Timing
=============

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. Every port is registered at the boundary, and an input
reaches nothing but flops and their enables in its own cycle. The neighbouring
tiles may use the input and output delays of the Specification, Table 17, which are 400 ps on lnk\_, 450 ps on
rr\_, 470 ps on m_axi\_, 900 ps on s_axil\_ and 4 ns on the scan ports. The
east edge's 470 ps allows for the route to the fabric router across the tile.

7 Clock Insertion
=================

Insertion delay is at most 350 ps on the core tree and 420 ps on the control
tree, and skew is at most 80 ps. The limits let the link-layer and router
tiles balance with the block on the port's clock. The core tree is planned at
300 ps, and the control tree is delayed at its root to match the core tree's
mean latency. The Liberty model gives the clock latencies at each corner, and
the neighbouring tiles are balanced to those. Table 2 gives the figures. The
clock tree has not been built on the current netlist.

.. table:: Table 2. Clock insertion

   ==========  ==========  =========  ==================================================
   Clock       Limit       Planned    Measured
   ==========  ==========  =========  ==================================================
   core_clk    350 ps      300 ps     to be filled from the first full pass
   ctrl_clk    420 ps      matched    to be filled from the first full pass
   skew        80 ps       60 ps      to be filled from the first full pass
   ==========  ==========  =========  ==================================================

8 Hand-off Views
================

The Makefile builds the hand-off views from the routed block. Table 3 lists
them. The current netlist has been taken through placement only, so none of
the views has been built from it yet.

.. table:: Table 3. Hand-off views

   ========  =====================================================================
   View      Content
   ========  =====================================================================
   GDS       layout of the routed block
   LEF       abstract with pins, obstructions and supply pins
   Liberty   timing model at SS, TT and FF, with the clock latencies of each corner
   Netlist   final Verilog netlist with scan chains and clock tree
   SPEF      parasitics of the routed block
   SDC       constraints of the func and shift modes
   ========  =====================================================================

9 Power
=======

The block's static drop limit of 3% per rail at 1.25 times full-load power
covers the drop from its bumps to its cells. Drop in the package and bumps is
the chip's. Table 4 lists the power figures that will be given for each
workload. Power and IR drop have not been analysed on the current netlist. Every figure that includes the macros is an estimate, because the
SRAM model has no power data and each macro is taken as 4 mW at one access per
cycle, scaled by its enable rate.

.. table:: Table 4. Power figures

   ===============================  ============================================
   Figure                           Value
   ===============================  ============================================
   Full-load power (workload)       to be filled from the first full pass
   Quarter-load power               to be filled from the first full pass
   Idle power                       to be filled from the first full pass
   Macro power at full load         about 32 mW planned (estimate)
   Macro enable rate, full load     0.8 planned
   Macro enable rate, quarter load  0.2 planned
   Static IR drop per workload      to be filled from the first full pass
   Full-load power density          about 1.9 W/mm2 (estimate)
   ===============================  ============================================
