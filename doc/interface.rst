==============
rrwc Interface
==============

1 Overview
==========

The rrwc receives operations from the link layer on the west edge, issues
AXI4 writes and read addresses to the fabric on the east edge, and takes read
retires from the read data's consumer on the west edge. An AXI4-Lite slave on
the south edge holds its registers. Every port is registered at the boundary.
All ports are on core_clk except the AXI4-Lite slave, which is on ctrl_clk, and
the scan ports.

2 Ports
=======

2.1 Clocks, Resets and Test
---------------------------

Table 1 lists the clock, reset and test ports.

.. table:: Table 1. Clock, reset and test ports

   ==========  ===  =====  ========  ==============================================================
   Port        Dir  Width  Clock     Description
   ==========  ===  =====  ========  ==============================================================
   core_clk    in   1      none      core clock, 943 ps
   ctrl_clk    in   1      none      control clock, 1886 ps, divided from core_clk's source with
                                     rising edges aligned
   test_clk    in   1      none      scan shift clock, 10 ns
   core_rst_n  in   1      async     core reset, active low, asynchronous at the port
   ctrl_rst_n  in   1      async     control reset, active low, asynchronous at the port
   test_mode   in   1      static    1 selects test_clk at both clock tree roots, 0 in func
   scan_en     in   1      test_clk  scan shift enable, also the test enable of every clock gate
   scan_in     in   16     test_clk  scan chain inputs, chain i on bit i
   scan_out    out  16     test_clk  scan chain outputs, chain i on bit i
   ==========  ===  =====  ========  ==============================================================

2.2 Link Ingress and Read Retire
--------------------------------

Table 2 lists the link ingress and read retire ports.

.. table:: Table 2. Link ingress and read retire ports

   ==========  ===  =====  ========  ==============================================================
   Port        Dir  Width  Clock     Description
   ==========  ===  =====  ========  ==============================================================
   lnk_valid   in   1      core_clk  a flit is offered
   lnk_ready   out  1      core_clk  the block takes the flit, driven straight from a flop
   lnk_data    in   512    core_clk  the flit, lane k on lnk_data[128k+127:128k], lane 0 first
   rr_valid    in   1      core_clk  one read is retired in this cycle
   rr_id       in   6      core_clk  ARID of the retired read
   ==========  ===  =====  ========  ==============================================================

2.3 AXI4 Master
---------------

Table 3 lists the AXI4 master ports. The block drives constant values on the
burst fields, and it has no R channel.

.. table:: Table 3. AXI4 master ports

   ==============  ===  =====  ========  ======================================================
   Port            Dir  Width  Clock     Description
   ==============  ===  =====  ========  ======================================================
   m_axi_awvalid   out  1      core_clk  write address valid
   m_axi_awready   in   1      core_clk  write address ready
   m_axi_awid      out  6      core_clk  always 0
   m_axi_awaddr    out  48     core_clk  {line, 6'b0}
   m_axi_awlen     out  8      core_clk  always 0 (one beat)
   m_axi_awsize    out  3      core_clk  always 3'b110 (64 bytes)
   m_axi_awburst   out  2      core_clk  always 2'b01 (INCR)
   m_axi_wvalid    out  1      core_clk  write data valid
   m_axi_wready    in   1      core_clk  write data ready
   m_axi_wdata     out  512    core_clk  byte i is byte i of the line
   m_axi_wstrb     out  64     core_clk  the line's merged byte mask
   m_axi_wlast     out  1      core_clk  always 1
   m_axi_bvalid    in   1      core_clk  write response valid
   m_axi_bready    out  1      core_clk  high whenever the core domain is out of reset
   m_axi_bid       in   6      core_clk  a response with a nonzero BID is stray
   m_axi_bresp     in   2      core_clk  nonzero counts a response error
   m_axi_arvalid   out  1      core_clk  read address valid
   m_axi_arready   in   1      core_clk  read address ready
   m_axi_arid      out  6      core_clk  CAM index of the load
   m_axi_araddr    out  48     core_clk  {line, 6'b0}
   m_axi_arlen     out  8      core_clk  always 0
   m_axi_arsize    out  3      core_clk  always 3'b110
   m_axi_arburst   out  2      core_clk  always 2'b01
   ==============  ===  =====  ========  ======================================================

2.4 AXI4-Lite Slave
-------------------

Table 4 lists the AXI4-Lite slave ports.

.. table:: Table 4. AXI4-Lite slave ports

   ===============  ===  =====  ========  =================================================
   Port             Dir  Width  Clock     Description
   ===============  ===  =====  ========  =================================================
   s_axil_awvalid   in   1      ctrl_clk  write address valid
   s_axil_awready   out  1      ctrl_clk  write address ready
   s_axil_awaddr    in   12     ctrl_clk  register offset
   s_axil_wvalid    in   1      ctrl_clk  write data valid
   s_axil_wready    out  1      ctrl_clk  write data ready
   s_axil_wdata     in   32     ctrl_clk  write data
   s_axil_wstrb     in   4      ctrl_clk  write strobes, only bit 0 is used
   s_axil_bvalid    out  1      ctrl_clk  write response valid
   s_axil_bready    in   1      ctrl_clk  write response ready
   s_axil_bresp     out  2      ctrl_clk  0 OKAY, 2 SLVERR
   s_axil_arvalid   in   1      ctrl_clk  read address valid
   s_axil_arready   out  1      ctrl_clk  read address ready
   s_axil_araddr    in   12     ctrl_clk  register offset
   s_axil_rvalid    out  1      ctrl_clk  read data valid
   s_axil_rready    in   1      ctrl_clk  read data ready
   s_axil_rdata     out  32     ctrl_clk  read data
   s_axil_rresp     out  2      ctrl_clk  0 OKAY, 2 SLVERR
   ===============  ===  =====  ========  =================================================

3 Operation Format
==================

A flit carries four 128-bit lanes, lane 0 first. A load is one header lane. A
store is a header lane followed by four payload lanes that carry bytes 0 to 15,
16 to 31, 32 to 47 and 48 to 63 of the line, with byte i of a lane on lane
bits [8i+7:8i]. Operations are packed back to back and may straddle into the
next flit. A NOP is a single header lane and fills lanes that carry nothing.
Table 5 gives the header lane.

.. table:: Table 5. Header lane

   ==========  ===============  ============================================================
   Bits        Field            Meaning
   ==========  ===============  ============================================================
   [1:0]       opcode           0 NOP, 1 LOAD, 2 STORE, 3 reserved (taken as NOP, not counted)
   [6:2]       source           0 to 31
   [14:7]      sequence number  8 bits per source, wraps from 255 to 0
   [56:15]     line address     42 bits, byte address {line, 6'b0}
   [63:57]     reserved         ignored
   [127:64]    byte mask        bit i enables byte i of the line, ignored for a load
   ==========  ===============  ============================================================

A store with an all-zero mask is legal. It takes a slot, counts as a store and
never changes memory. If it leaves the combiner alone it is issued with WSTRB 0.

4 Link Ingress
==============

A flit transfers in a cycle in which lnk_valid and lnk_ready are both high.
The sender must hold lnk_valid and lnk_data until the transfer. lnk_ready is
driven straight from a flop and is low in every cycle in which the block's
four-flit buffer is full. The block takes at most one operation per cycle from
the flits. A store takes five lanes, so it is taken only once the flit that
carries its last payload lane has transferred.

Each source numbers its operations from 0 after a core reset. The sender
guarantees that the switch planes reorder a source's operations by less than
16. An operation therefore never arrives before every operation of its source
that is 16 or more sequence numbers older has arrived.

An arrival is classed by d = (seq - base) mod 256, where base is the next
sequence number of its source to commit and W is the programmed WINDOW.
Table 6 gives the outcome seen at the ports and registers.

.. table:: Table 6. Arrivals

   ===========  ==================  ==============================================================
   d            Slot                Outcome
   ===========  ==================  ==============================================================
   0 to W - 1   free                stored
   W to 15      free                stored and counted in VIOLATIONS (window violation)
   0 to 15      occupied            dropped as a duplicate, counted in DROPS
   16 to 127    base slot present   ingress stalls, and lnk_ready falls once the flit buffer is
                                    full, until d < 16
   16 to 127    base slot empty     dropped as too far ahead, counted in DROPS
   128 to 255   any                 dropped as behind the base, counted in DROPS
   ===========  ==================  ==============================================================

While an operation stalls its class is evaluated again in every cycle, against
the base at the start of the cycle. It is stored two cycles after its
source's base operation commits. Under the sender's guarantee the stall always
ends, and no operation is dropped as
too far ahead. Every load and store taken from the link counts once in
OPERATIONS and once in LOADS or STORES, whether it is stored or dropped. NOP
and reserved opcodes count nowhere.

5 AXI4 Master
=============

5.1 Writes
----------

A write carries one 64-byte line. AW and W are presented in the same cycle,
one beat each, with AWID 0 and WSTRB equal to the merged mask. Each valid
stays high until its own handshake. A write may be delayed by awready or
wready even with no earlier write pending. WRITES counts AW handshakes.

Every B response is accepted with m_axi_bready high. A B response with BID 0
while an issued write has no response yet completes the oldest such write. A
nonzero BRESP also counts in RESP_ERRORS, and the write still completes. A B
response with no write outstanding, or with a nonzero BID, is dropped and
counted in STRAYS.

5.2 Reads and Retires
---------------------

Each load issues one read address, with ARID equal to the index of the CAM
entry that the load holds. READS counts AR handshakes. A read address is
presented one cycle after its load becomes ready to issue, and the AR queue
holds four loads, so prompt AR handshakes carry about 0.4 loads per cycle. A
load waits for the B responses of older writes to its own line. Writes to
other lines, however slow their responses, do not lower that rate, except
while an earlier load waits for its own line, because read addresses issue in
commit order.
Read data goes from the fabric to the consumer and never through the block. The consumer retires each
read once, after its data has been delivered, by a one-cycle pulse on rr_valid
with rr_id equal to the ARID. The ARID can be issued again only after the
retire. rr_valid and rr_id are registered at the port, so a retire acts one
cycle after its pulse. A retire for an index that holds no committed load is ignored and
counted in STRAYS. A stray B response and a stray retire in the same cycle
count 2.

6 Ordering Promises
===================

The block keeps these promises:

* Stores of one source to one line are applied in sequence order, and the
  later store's bytes win.
* A load sees every earlier store of its own source to its line. Its read
  address issues only after those stores' writes have had their B responses.
* A store is not written while a read of its line that committed before it
  has not been retired, so the read returns the data from before the store.
* Stores of one source to different lines may reach AXI4 in any order,
  because the combiner holds partial lines. To order a store to line B after
  a store to line A, software loads line A and waits for its data before
  storing to line B.
* Order between sources is free.
* Writes are issued with one AWID, so the fabric completes them in issue
  order. Read addresses issue in commit order.

7 Conflicting Requests
======================

Table 7 gives the outcome wherever requests can meet on one address or
resource. Where it says that the order is free, either order is correct.

.. list-table:: Table 7. Conflicting requests
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two stores of one source to one line
     - Applied in sequence order. They merge in an open line with the later
       bytes winning, or they are issued as two writes in sequence order.
   * - Stores of two sources to one line
     - The order is free. Each byte that both write ends with one of the two
       values.
   * - A store against a pending read of its line (committed, not yet
       retired, from any source)
     - The store is held until every such read has retired. Reads that
       commit after the store never delay it. Its own source stops until the
       release, and other sources go on. A read that commits in the cycle
       before the store counts as pending. While held, the store keeps only
       its hold-queue entry, and its room in the egress queue and write
       tracker is free for other operations. It takes room again at the
       release.
   * - The retire of the only read that holds a store, in the store's commit
       cycle
     - The store is held and released in the next cycle. It never waits for
       a later read of the same index.
   * - A released store or a timed-out line waiting to enter or leave the
       combiner
     - No operation of any source is taken from the window until it has
       done so. A timed-out line waits for at most one credit return plus the
       pipeline depth. A released store also waits for room in the egress
       queue and write tracker, after any timed-out line, so its wait is
       bounded by their drain.
   * - A load against an open line
     - The line is issued first (a forced flush, from any source's stores),
       and the load's read address waits for that write's B response. A line
       that leaves or is allocated in the load's commit cycle is treated the
       same way.
   * - A load against an outstanding write to its line
     - The read address waits until the writes to its line have their B
       responses. Writes to other lines delay it only while an earlier load
       waits for its own line, because read addresses issue in commit order.
   * - Loads of two sources to one line
     - Both issue, each with its own ARID, in commit order. The order between
       the sources is free.
   * - Two stores of different sources held at once
     - Each is released when its own reads have retired. The order of the
       releases is free.
   * - CAM full (CAM_DEPTH loads not retired)
     - A load is not taken from the window until a retire frees an entry.
       Its source waits, other sources go on, and ingress stalls if the
       source's window fills.
   * - Hold queue full (8 entries)
     - Stores of every source wait in the window until an entry is
       returned. A load takes no entry, so a load of a source with no held
       store goes on.
   * - AR queue full (4 entries)
     - A load waits in the window until an AR handshake.
   * - Write tracker full (128 writes without B) or egress queue full
       (8 lines)
     - Stores and loads wait in the window until a B response or an AW and W
       handshake returns room. A line that has timed out takes the returned
       room first and a released store next.
   * - Window violation
     - Stored and counted in VIOLATIONS (Table 6). Nothing is lost.
   * - Duplicate arrival
     - Dropped and counted in DROPS. The stored copy is kept.
   * - Too-far-ahead arrival
     - Stalls ingress while the base slot is present, else dropped and
       counted in DROPS.
   * - Behind arrival
     - Dropped and counted in DROPS.
   * - Stray B response or retire
     - Dropped and counted in STRAYS (section 5).
   * - WINDOW written in mid-traffic
     - Applies from the next arrival. Operations within 16 of the base are
       stored whatever the value, so none is lost.
   * - FLUSH_TIMEOUT written in mid-traffic
     - Applies from the next idle-counter compare, which is made one cycle
       ahead. A line whose idle count is already past the new value times
       out at once.
   * - A merge into a line in the cycle in which it would time out
     - The merge wins. The line stays open and its idle count restarts.
   * - A register read and a write of it in flight together
     - The read returns the old or the new value. The order is free.

8 Registers
===========

The registers are on the AXI4-Lite slave at 12-bit offsets. Table 8 lists
them. Address bits [1:0] are ignored, and a word offset that is not in the
table is unmapped.

.. table:: Table 8. Registers

   ======  =============  ======  ===========  ====================================================
   Offset  Name           Access  Reset        Description
   ======  =============  ======  ===========  ====================================================
   0x000   ID             RO      0x5257_4301  identification
   0x004   WINDOW         RW      16           [4:0] programmed window, 1 to 16
   0x008   FLUSH_TIMEOUT  RW      16           [7:0] idle cycles before an open line flushes,
                                               1 to 255
   0x00C   STATUS         RO      0            fields in Table 9
   0x010   OPERATIONS     RO      0            loads and stores received, stored or dropped
   0x014   STORES         RO      0            stores received
   0x018   LOADS          RO      0            loads received
   0x01C   MERGES         RO      0            stores merged into a line already open
   0x020   WRITES         RO      0            AW handshakes
   0x024   READS          RO      0            AR handshakes
   0x028   HELD           RO      0            stores held at commit
   0x02C   DROPS          RO      0            duplicate, behind and too-far-ahead arrivals
   0x030   VIOLATIONS     RO      0            arrivals stored at d >= WINDOW
   0x034   RESP_ERRORS    RO      0            B responses with a nonzero BRESP that complete
                                               a write
   0x038   STRAYS         RO      0            stray B responses and stray retires
   ======  =============  ======  ===========  ====================================================

Table 9 gives the STATUS fields. Bits not listed read 0.

.. table:: Table 9. STATUS fields

   =======  ==================================
   Bits     Field
   =======  ==================================
   [7:0]    writes in the tracker
   [11:8]   stores held
   [13:12]  open lines
   [21:16]  valid CAM entries
   [31]     core domain in reset
   =======  ==================================

The counters are 32 bits wide and wrap. They live in the core domain, clear on
core reset only, and read the core domain's value at the ctrl_clk edge of the
read. WINDOW and FLUSH_TIMEOUT live in the control domain and clear on control
reset only. Bits above a register's field read 0.

The slave follows these access rules:

* A write is accepted when AW and W are both valid, and awready and wready
  rise together. Reads and writes are each one transaction at a time.
* bvalid and rvalid follow the accepting handshake by at least one cycle and
  stay high until bready and rready.
* A write to WINDOW or FLUSH_TIMEOUT applies only if wstrb[0] is set. Without
  it the response is OKAY, whatever the value, and nothing changes.
* WINDOW takes wdata[4:0] and FLUSH_TIMEOUT takes wdata[7:0]. A value outside
  the register's range gets SLVERR and changes nothing.
* A write to a read-only or unmapped offset gets SLVERR and changes nothing.
* A read of an unmapped offset returns 0 with SLVERR.

9 Resets
========

9.1 Lengths and Ports
---------------------

Each reset is asserted asynchronously and must stay low for its minimum
length. It acts through a two-stage synchronizer (Specification, section
8.2), and until it takes effect the ports keep working. Table 10 gives the
lengths and the ports' behaviour.

.. table:: Table 10. Resets

   ==========  ==================  ==============================================  ==============================
   Reset       Minimum low         During reset                                    After the port rises
   ==========  ==================  ==============================================  ==============================
   core_rst_n  4 core_clk cycles   From the third core_clk edge after the fall     lnk_ready high within 4
               (3.77 ns)           (the fourth if the first edge misses it) until  core_clk cycles
                                   lnk_ready and m_axi_bready rise, lnk_ready,
                                   every m_axi\_ valid and m_axi_bready are low,
                                   and rr\_ and the m_axi\_ inputs are ignored.
                                   STATUS[31] reads 1 from one edge earlier to
                                   one edge before lnk_ready rises.
   ctrl_rst_n  4 ctrl_clk cycles   From the third ctrl_clk edge after the fall     transactions accepted within
               (7.54 ns)           (the fourth if the first edge misses it) until  4 ctrl_clk cycles
                                   the slave accepts again, every s_axil\_ ready
                                   and valid is low.
   ==========  ==================  ==============================================  ==============================

Both clocks must run during either reset, with test_mode and scan_en at 0. An
access offered in the first cycle in which the port's ready is high is taken.

9.2 Core Reset Alone
--------------------

A core reset clears the window, the sources' bases, the hold queue, the CAM,
the write tracker, the AR queue, the egress queue and the counters. Open lines
and held stores are discarded. WINDOW and FLUSH_TIMEOUT keep their values, and
the AXI4-Lite slave keeps working, with the counters reading 0 during the
reset. core_rst_n is shared with the link layer and the fabric's AXI4 port, so
no transfer is left half done at either end, and the link layer restarts every
source at sequence 0. The consumer must not retire a read from before the
reset, because its ARID may be in use again. A retire of a free index is
counted in STRAYS.

9.3 Control Reset Alone
-----------------------

A control reset returns WINDOW and FLUSH_TIMEOUT to 16, and the core logic
uses 16 from the first cycle of the synchronized reset. Core traffic goes on
without loss, since a larger window never drops an operation. An AXI4-Lite
transaction in flight is dropped, because the AXI4-Lite master shares the
reset.

9.4 Both Resets
---------------

When both resets are asserted, each must meet its own minimum length. A
single signal driving both must stay low for 4 ctrl_clk cycles (8 core_clk
cycles). The effects are those of the two resets alone, and each side resumes
on its own clock as Table 10 gives, in either order.
