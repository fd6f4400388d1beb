==============================
Grasse-VHM integration notes
==============================

Grasse-VHM is delivered as one hardened block, vhm_top, about 200 um wide and
450 um tall in ASAP7 (an estimate until the first placement). It sits between
the depth front end, which abuts its west edge, and the DMA, which is reached
past the spine on its east side. It needs two clocks, two resets, a ring
master and a DMA that takes block packets. Its ports and registers are given
in Grasse-VHM interface, and its design in Grasse-VHM specification.

Pins and sides
==============

=================================================  ====  =====
Group                                              Side  Pins
=================================================  ====  =====
clk, ring_clk, rst_n, ring_rst_n                   west  4
pts_tdata, tuser, tlast, tvalid, tready            west  68
ring_in_data, ring_in_valid                        west  9
scan_en, scan_in                                   west  25
blk_tdata, blk_tlast, blk_tvalid, blk_tready       east  131
ring_out_data, ring_out_valid                      east  9
scan_out                                           east  24
=================================================  ====  =====

The clock pins are at mid-west. The points pins face RAY at mid-west, and the
blk\_ pins face the eviction merge at mid-east. Exact positions and layers are
in the LEF view. The ring enters on the west and leaves on the east, so the
SoC's ring either continues east of the block or returns to the master from
there. Pins are frozen with the outline, and the ECO revision keeps them.

Clocks
======

========  =========================  ===========  ===========================
Clock     func                       shift        Notes
========  =========================  ===========  ===========================
clk       1.25 ns (800 MHz)          10 ns        points, blocks, the map
ring_clk  10 ns (100 MHz)            10 ns        register ring
========  =========================  ===========  ===========================

The two clocks are asynchronous to each other, and every crossing inside the
block is synchronized. The SoC may derive them from unrelated sources. The
block's constraints assume 40 ps of setup and 8 ps of hold uncertainty on
both. The Liberty view carries the block's clock insertion delay, so the SoC
balances its own tree against it at the clk pin. Both clocks must run
whenever either reset is asserted, and in shift mode both run at 10 ns.

Resets
======

rst_n resets the clk domain and ring_rst_n the ring_clk domain. Both are
active low and may be asserted and released at any time without regard to
either clock, since the block synchronizes them. Each may be used alone.

=============  ==============================  ====================================
Reset          Minimum low time                After release
=============  ==============================  ====================================
rst_n          64 clk cycles (80 ns)           pts_tready rises within 80 clk
                                               cycles. STATUS bit 1 shows the clk
                                               domain ready.
ring_rst_n     16 ring_clk cycles (160 ns)     The first ring packet may start
                                               16 ring_clk cycles later.
=============  ==============================  ====================================

The lengths cover the synchronizers, the reset distribution and the
handshakes between the clocks. They are derived in Grasse-VHM specification,
section Minimum lengths, together with what a reset of one domain alone
does. A clk reset loses the map. The first beat on pts\_ after a clk reset
should be an origin beat, since points before it are discarded.

Supplies
========

The block has one supply pair, VDD and VSS, with its supply pins on M7 over
the BANK column. Timing is closed at 0.63 V at the slow corner. The 3% static
IR limit is measured from those pins and is shared inside the block, 1.5% in
each partition and 1.5% at the top. The SoC's own drop up to the pins is
outside that limit and must fit its own supply budget. The block routes M1 to
M7, so the SoC can route over it from M8 up.

Timing at the boundary
======================

The figures are the external delays the block was closed with, in func mode.
An input budget is the time the SoC may take after the clock edge at the pin,
and an output budget is the time the SoC needs before the next edge. Minimum
delays are 0 ps.

=================================  ==========  ========  ==========================
Interface                          Clock       Budget    Reason
=================================  ==========  ========  ==========================
pts_tdata, tuser, tlast, tvalid    clk         500 ps    the front end abuts
pts_tready                         clk         500 ps    same wires
blk_tdata, tlast, tvalid           clk         625 ps    the DMA sits past the spine
blk_tready                         clk         625 ps    same wires
ring_in\_*, ring_out\_*            ring_clk    4.5 ns
scan_in, scan_out, scan_en         (shift)     5 ns      shift at 10 ns
=================================  ==========  ========  ==========================

Hand-off views
==============

Both the base revision and the ECO revision are handed over with the same
set of views:

==============  ==========================================================
View            Content
==============  ==========================================================
GDS             routed layout of vhm_top with RAY and the BANKs
LEF             outline, pins and obstructions
Liberty         timing model at the slow and fast corners
netlist         final Verilog netlist, scan inserted
SPEF            extracted parasitics for each corner
SDC             clocks, modes and the boundary budgets above
reports         timing at every corner and mode, and static IR
==============  ==========================================================

What the SoC must do
====================

Ring master
-----------

The master sends four-byte packets with at least one idle cycle between them
and gets each one back on ring_out, in order, 6 ring_clk cycles after it was
sent. It may have several packets in flight. A packet that has not returned
whole within 12 ring_clk cycles of its first byte is lost, which happens only
when a ring reset cuts it. The master then sends it again. Writes can be
repeated safely, since a configuration write is idempotent and a repeated
FLUSH is ignored while a flush is busy.

After ring_rst_n rises, the master waits 16 ring_clk cycles before its first
packet.

Configuration
-------------

A configuration write reaches the map within 10 ring_clk cycles, and each
BANK switches on its own. To change several fields together, for example both
clamps, stop the points, wait until the writes have landed, and start again.

Blocks
------

The DMA should keep blk_tready high. It may stall, and a long stall then
holds the map and finally pts_tready, without losing data. A key can appear
in several packets, and the host adds their voxels. A packet cut by a clk
reset has no tlast and must be discarded.

Flush before power-down
-----------------------

The map is volatile, so before the block is powered down or reset the SoC
must flush it:

1. Stop sending points on pts\_.
2. Write any value to FLUSH (node 0, address 0x03).
3. Read STATUS until bit 0 reads 0, keeping blk_tready high.
4. Assert the resets or remove power.

Every point accepted before step 2 is then in a packet that has left on
blk\_.

Scan
----

There are 24 chains, four per partition (three on clk, one on ring_clk) and
four in the top. scan_en high selects shift and also enables every clock gate.
The chains are stitched after placement, and their lengths are in the
netlist's scan report.
