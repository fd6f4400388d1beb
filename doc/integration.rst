==============================
Grasse-VHM integration notes
==============================

Grasse-VHM is delivered as one hardened block, vhm_top, 190.08 um wide and
402.84 um tall in ASAP7. It holds the crossbar, the eviction merge and the
ring master, with RAY and four copies of the BANK placed in it as hardened
blocks of their own. It sits between the depth front end, which abuts its west
edge, and the DMA, which is reached past the spine on its east side. It needs
two clocks, two resets, a ring master and a DMA that takes block packets. Its
ports and registers are given in Grasse-VHM interface, and its design in
Grasse-VHM specification.

Two revisions ship. The base revision is the frozen design. Revision 2 adds
the two ECOs of Grasse-VHM specification, section Revision with ECOs, and
keeps the outline, the pins and the clock tree. Both come with the same set of
files for every level, described in section Hand-off files.

Release 1.0 holds both revisions. The base revision is signed off at every
level. Revision 2 is signed off at RAY only. At the BANK its ECO adds 1,955
cells against the specification's 500, so the BANK's and the top's revision 2
are not signed off, although every other check passes on them. Each level's
hand-off folder records its sign-off verdict in signoff.txt, so revision 2 of
the BANK and of the top read SIGNOFF OPEN there.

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
there.

Clocks and modes
================

========  =========================  ===========  ===========================
Clock     func                       shift        Notes
========  =========================  ===========  ===========================
clk       1.25 ns (800 MHz)          10 ns        points, blocks, the map
ring_clk  10 ns (100 MHz)            10 ns        register ring
========  =========================  ===========  ===========================

The two clocks are asynchronous to each other, and every crossing inside the
block is synchronized. The SoC may derive them from unrelated sources. Both
must run whenever either reset is asserted. Outside the resets either clock
may stop, and the block carries on when it runs again. While clk is stopped,
STATUS reads as during a clk reset (Grasse-VHM interface, section Top
registers). Uncertainty is 40 ps for setup and 8 ps for hold on both clocks,
and every level is timed with 5% derates, early and late, on cells and nets.

=====  ====================================  ===============================================
Mode   Held in the constraints               Timed
=====  ====================================  ===============================================
func   scan_en at 0                          every functional path, the scan ports at half
                                             the clk period
shift  the SE pin of every scan flop at 1    the chains at 10 ns, the functional ports with
                                             their budgets as fractions of the period
=====  ====================================  ===============================================

In the shift mode scan_en itself stays free. OpenSTA takes a clock gate whose
test enable is held at 1 for a constant, and would leave the registers behind
it unclocked, so the case is set on the scan flops instead.

The Liberty views carry each level's clock insertion delay, so the SoC
balances its own tree against it at the clk pin.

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
the BANK column (18 shapes each). Timing is closed at 0.63 V at the slow corner. The 3% static
IR limit is measured from those pins and is shared inside the block, 1.5% in
each partition and 1.5% at the top, since the drops add. The SoC's own drop
up to the pins is outside that limit and must fit its own supply budget. The
block routes M1 to M7, so the SoC can route over it from M8 up.

Port budgets
============

A budget is the external delay that the constraints give the other side of a
port. An input budget is the time the SoC may take after the clock edge, and
an output budget is the time the SoC needs before the next edge. Both count
from the mean clock arrival at the level's own registers, and the minimum
delays are 0 ps. Every input is driven by a BUFx4_ASAP7_75t_L and every output
loads 4 fF.

The top's ports:

=================================  ==========  ========  ========  ============================
Interface                          Clock       func      shift     Reason
=================================  ==========  ========  ========  ============================
pts_tdata, tuser, tlast, tvalid    clk         500 ps    4.0 ns    the front end abuts
pts_tready                         clk         500 ps    4.0 ns    same wires
blk_tdata, tlast, tvalid           clk         625 ps    5.0 ns    the DMA sits past the spine
blk_tready                         clk         625 ps    5.0 ns    same wires
ring_in\_*, ring_out\_*            ring_clk    4.5 ns    4.5 ns
scan_en, scan_in, scan_out         both        625 ps    5.0 ns    half the period
=================================  ==========  ========  ========  ============================

Chain 4g+3 of every group of four shifts on ring_clk and the others on clk
(Grasse-VHM interface, section Top ports). rst_n and ring_rst_n reach only
their synchronizers' first stages. They are bounded to 1.25 ns and have no
hold check.

The partitions' ports run between a register of the top and one of the
partition, so each clk cycle is split. The top's side takes 60% for its
clock-to-output, up to 250 um of buffered channel wire, its setup and the
skew between the levels:

==========================================  ========  ========
Ports of vhm_ray and vhm_bank               func      shift
==========================================  ========  ========
every port on clk                           750 ps    6.0 ns
ring ports and ring_rst_n                   4.5 ns    4.5 ns
scan_en, scan_in, scan_out                  625 ps    5.0 ns
==========================================  ========  ========

Hand-off files
==============

``make handoff`` writes the base revision to build/handoff/base and
``make handoff-eco`` writes revision 2 to build/handoff/rev2, one folder for
each of vhm_bank, vhm_ray and vhm_top. The base revision comes from the
databases in build/flow/LEVEL and revision 2 from build/flow/LEVEL_eco. A
level is handed off only while every build file that its sign-off run read is
unchanged since that run, so the layout in the folder is the one that was
judged. The target never runs the flow or sign-off itself. A missing file, a
view older than its database or a sign-off run older than the files it read
stops it. ``make handoff-eco`` stops at once, with a list of what is missing,
until revision 2 is built and signed off.

Every level's folder holds the same files:

====================================  =========  ==========================================
File                                  Format     Content
====================================  =========  ==========================================
LEVEL.gds                             GDSII      routed and filled layout. The top's holds
                                                 RAY's and the BANK's. The SRAMs are the
                                                 kit's abstracts and have no layout.
LEVEL.lef                             LEF 5.8    outline, pins and obstructions
LEVEL_slow.lib, \_typical, \_fast     Liberty    timing model at SS, TT and FF
LEVEL.v                               Verilog    final netlist with scan, without fill and
                                                 tap cells
LEVEL_slow.spef, \_typical, \_fast    SPEF       parasitics of every routed net
LEVEL.func.sdc, LEVEL.shift.sdc       SDC        constraints of each mode
timing/MODE_CORNER.txt                text       setup and hold, six files
ir_drop.txt                           text       static IR drop of both rails
signoff.txt                           text       verdict and checks of the sign-off run
====================================  =========  ==========================================

MANIFEST, beside the level folders, lists every file with its SHA-256. The
standard cells and the SRAMs are the kit's own and are not copied.

=====  ===================  ===========================  ============
Level  Outline (um)         LEF pins (with VDD and VSS)  SRAMs inside
=====  ===================  ===========================  ============
BANK   87.48 x 87.48        217                          9
RAY    72.36 x 198.72       310                          1
Top    190.08 x 402.84      272                          37
=====  ===================  ===========================  ============

The corners are the kit's:

======  =============  =====================  =======  ===========
Corner  File suffix    Kit libraries          Supply   Temperature
======  =============  =====================  =======  ===========
SS      ``_slow``      ``*_SS_*``             0.63 V   100 C
TT      ``_typical``   ``*_TT_*``             0.70 V   25 C
FF      ``_fast``      ``*_FF_*``             0.77 V   0 C
======  =============  =====================  =======  ===========

The blocks' LEF, Liberty and SDC of the base revision are also kept in the
repository under views/ (``make handoff-commit-views``), so that a rebuild can
be compared with them.

How the views were written
==========================

The flow writes each level's views from its final database (``make
views-bank``, ``views-ray`` and ``views-top``). Each corner's Liberty and SPEF
are written in an OpenROAD session of their own, with only that corner's
libraries loaded, because with several corners loaded every timing model takes
the slow clock-to-output.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics and differ only in their date. They equal sign-off's
own extraction of that database.

The timing model is written with the clocks at a 20 ps input slew, the slew
that the top allows at a block's clock pin (Grasse-VHM specification, section
Top clock tree), and with no port delay, load or driving cell. The source
latency is 0, and the model keeps the level's insertion delay in its
min_clock_tree_path and max_clock_tree_path arcs. scan_en is left free, so the
scan arcs are in the model too.

The timing model writer leaves out every derate, so the check arcs are timed
again with derates and written over the model's, 5% on cells and nets and 10%
on every macro instance. In the blocks the macros are the SRAMs, as in their
own constraints. In the top they are RAY and the BANKs, so the top's view
scales the blocks' arcs by 10% where the top's own sign-off takes 5%. A setup arc is the period less the setup
slack, and a hold arc the negative hold slack, with no input delay and no
uncertainty. A Liberty arc has one delay for both path types, so the
clock-to-output arcs are scaled by the derated to nominal ratio of their late
path in the SS view and of their early path in the FF view, the corners at
which setup and hold are signed off. The TT view keeps nominal output arcs.

The SDC of each mode is the project's constraint file as sign-off reads it,
in a session with the routed database and its parasitics after the tree is
built, written out whole. Each port delay then refers to the clock pin of the
register whose arrival is nearest the mean at SS (``-reference_pin``), so the
file reads in any timer without the project's procedures. The functional SDC
comes from the views stage, and ``make handoff`` writes the shift one with the
same commands, which give the BANK's functional file again byte for byte.

Reading the reports
===================

Each timing/MODE_CORNER.txt comes from an OpenSTA session that reads only the
level's hand-off files (netlist, SPEF and SDC), the kit's libraries of that
corner and, for the top, the blocks' Liberty of the same corner and revision.
The session fails if a loaded net has no parasitics. For example, the top in
func at FF::

   setup                 372.9 ps  TNS      0.0 ps      0 violating endpoints  blk_tready -> u_merge.u_slice.u_skid_gate.u_icg/ENA
   hold                    7.4 ps  TNS      0.0 ps      0 violating endpoints  u_xbar.g_lane[2].g_bank[0].g_free.u_queue.g_slot[3].data_q[38]$_DFF_P_/QN -> u_xbar.send_data_q[38]$_DFF_P_/D
   hold from inputs       10.5 ps  ring_in_data[0] -> u_top_ring.u_node.out_data[0]$_SDFF_PN0_/D
   hold into blocks       11.4 ps  scan_in[7] -> u_ray/scan_in[3]

The setup and hold lines give the worst slack, the total negative slack, the
number of endpoints below zero and the worst path's ends, and the full worst
path of each follows in the file. "hold from inputs" is the worst hold slack
of a path from an input port with its minimum delay of 0, and "hold into
blocks" the worst at a hardened block's input pin. At SS the figures equal
sign-off's. At TT and FF a port path can differ by a few picoseconds (the
top's setup at FF reads 372.9 ps, where sign-off reads 383.1), because sign-off
picks the reference register again at every corner.

ir_drop.txt gives sign-off's IR check, with the worst drop and where it lies
on each rail, and the solver's summary. Sign-off solves the grid at 0.70 V
and gives the drop as a share of that. signoff.txt gives the verdict, the
status of every check and the SHA-256 of the database and the layout that the
run read.

The base revision, func mode, all from the hand-off's own reports. They were
made from the databases of the clean rebuild (runs clean_bank_signoff and
clean_ray_signoff) and of run top_fix2, the clean rebuild's top after its ECO
stage with the slew margin:

=====  =======  =======  =======  =======  =======  =======  ============  ========
Level  Setup    Setup    Setup    Hold     Hold     Hold     IR drop       Sign-off
       SS (ps)  TT (ps)  FF (ps)  SS (ps)  TT (ps)  FF (ps)  (worst rail)
=====  =======  =======  =======  =======  =======  =======  ============  ========
BANK   +180.4   +258.5   +301.7   +36.9    +21.8    +10.5    0.78%         PASS
RAY    +22.6    +212.6   +270.7   +23.0    +14.3    +9.5     0.44%         PASS
Top    +199.0   +325.7   +372.9   +13.9    +15.4    +7.4     1.10%         PASS
=====  =======  =======  =======  =======  =======  =======  ============  ========

No endpoint is below zero at any corner in either mode. Sign-off reads the
BANK's hold at FF, on its bank_id input, as +9.4 ps (section Reading the
reports). In shift the setup
slack is at least +782 ps and hold is as in func. The top's 7.7 mV and the
BANK's 5.4 mV add up to 1.87% of 0.70 V, within the 3% limit. Each is also
within the specification's 9.5 mV a level.

Revision 2
==========

Revision 2 is built by an ECO on each level's routed base database (``make
gds-bank-eco``, ``gds-ray-eco``, ``gds-top-eco``). It is synthesized with the
base's settings, and a patch against the routed database is computed and
proved equal to the new netlist. The new registers are placed beside the leaf
buffer of their clock and join the nearest scan chain of their clock domain,
the new gates are spread into free sites near their logic with every base
cell fixed, and the changed nets are repaired, first on placement estimates
and then on the extracted routed level. Each repair is followed by a route of
every wire along the global routes; the top keeps the wires of the clock nets
that its ECO does not change. The clock tree, outlines and pins stay as in the
base, which sign-off's frozen check holds with the added, removed and renamed
registers listed as its exceptions, so every level's LEF equals the base
revision's. The ring register VERSION tells the revisions apart (0x41 and
0x42, Grasse-VHM interface, section Revision 2).

The change list of each level, from its revision 2 sign-off run (runs
eco11_bank_signoff, eco11_ray_signoff and eco11_top_signoff; frozen check, against
the base database):

=====  ===========  =============  =============  =============  =============
Level  Cells added  Cells removed  Cells resized  Cells moved    Nets routed
                                                                 again
=====  ===========  =============  =============  =============  =============
BANK   1,955        1,120          1              0              every net
                                                                 (9,525)
RAY    486          75             14             7              every net
                                                                 (18,733)
Top    16           8              0              0              every net
                                                                 but the
                                                                 untouched
                                                                 clock nets
                                                                 (14,401)
=====  ===========  =============  =============  =============  =============

Of the BANK's cells, 1,743 come from the patch, 192 from the repair on
placement estimates and 20 from the repair on the routed level; at RAY the
same steps add 406, 52 and 17, and sign-off counts 11 base registers as both
added and removed, since the patch renames them as the revision 2 synthesis
names them (lane 0's credit counters and two merged marker fields), so that
sign-off's rtl check pairs them with the RTL's. Every wire is routed again, since routing
only the changed nets stopped in the router's pin access on nets that the ECO
had not touched; the nets that the ECO changed are 3,505 at the BANK and 754 at
RAY (``rerouted_nets.txt`` in each level's ECO folder). The BANK is over
the 500 cells that the specification allows, which stands in
signoff/pending, and RAY is within them. At the BANK, 516 registers get a new next-state function,
because the freeze of the probe pipeline now follows the full-window
allocation, and their cones are copied where they do not match a base net. At
RAY, 104 of the cells are the new registers (the wider crossing bundles, the
RANGE_MAX field and the dropped-point counter), and 13 changed register inputs
(the range limit on the truncation compares among them) take one new gate on
their base logic.

The top's revision 2 adds 13 cells from its patch and 3 from the repair on
placement estimates, and its repair on the routed level changed nothing.
``make handoff-eco`` collects the same files as for the base once every
level's revision 2 database and sign-off run exist.

Known limits
============

* The SRAMs have one timing view each, at typical, which every corner uses
  with a 10% derate in place of the cells' 5%. Slack on paths through them is an
  estimate, and so is the IR drop, which rests on the specified macro powers
  (1.6 mW per 128x64, 1.2 mW per 256x64 and 0.4 mW per other macro).
* Sign-off's DRC deck runs on sampled windows, 36 of the BANK's 81, 36 of
  RAY's 160 and 164 of the top's 820, and does not judge markers in the rules
  that stock blocks break too. ASAP7 has no LVS deck, so the layout's metal is
  traced to the cells' pins and no device is extracted. The SRAMs are black
  boxes in both.
* These misses stand listed: the testbench's sparse scan (one pixel in four
  each way) reaches 427 updates per kcycle per lane against 600, the revision
  2 run of a full window at the start of a flush has not reached its case in
  100 trials, and revision 2 adds more than 500 cells at the BANK.
* Revision 2's BANK view gives its clk pin 12.41 fF (base 11.84), since its
  ECO routes signal wires again near the clk port net, which it spaces wide on
  M5 and M6 to keep the coupling down. The top's revision 2 reads 19.9 ps of
  slew at SS at u_bank1's clk pin against the limit of 20 (19.2 in the
  base).
* Hold margins at the inputs are small at FF. With a minimum input delay of
  0, the top's inputs keep +10.5 ps (ring_in_data), the blocks' input pins
  inside the top +11.4 ps (RAY's scan_in[3]), the BANK's own inputs +9.4 ps
  in sign-off (bank_id) and RAY's +10.6 ps (lane_credit). Data from the SoC must
  therefore not change earlier than about 11 ps before the mean clock arrival
  at the top's registers. In revision 2 the path from the top's scan_in[7] to
  RAY's scan_in[3] pin keeps +3.5 ps (run eco11_top_signoff), and inside RAY
  the path from scan_in[3] to its first ring_clk flop keeps +4.2 ps in shift
  mode (``make handoff-eco``), so there the limit is about 4 ps. The loss
  comes from RAY's ECO. Its 32 new ring_clk flops (the high capture of the
  dropped-point count and the ring side of the two wider transfers) join the
  clock leaf that also drives u_ring.u_node.armed_q, which then has 48 sinks
  instead of 16, and the added load delays that leaf. RAY's fast view puts
  its latest ring_clk insertion at 70.8 ps (61.8 in the base), and the hold
  requirement at scan_in[3] rises from 39.4 to 47.5 ps.
* The flat check, which times the top with the blocks' netlists, reads +7.4
  ps of hold at FF on the final base top (clean2_top_signoff) and +7.5 ps on
  revision 2 (the eco11 databases, ``make signoff-own-eco``).
* The port delays of the written SDC refer to a register chosen at SS, so at
  TT and FF port paths differ from sign-off's by up to 6 ps.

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
3. Read STATUS until it reads 0x02, keeping blk_tready high.
4. Assert the resets or remove power.

Every point accepted before step 2 is then in a packet that has left on
blk\_.

Scan
----

There are 24 chains, four per partition (three on clk, one on ring_clk) and
four in the top. scan_en high selects shift and also enables every clock gate.
The chains are stitched after placement, and their lengths are in the
netlist's scan report.
