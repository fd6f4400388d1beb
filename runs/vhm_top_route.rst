Top clock tree, routing and GDS
===============================

vhm_top was taken from placement through the clock tree and global routing with ``make gds-top``,
against the BANK's routed views and views written from RAY's clock-tree database (RAY was still
routing). From the tree on the flow repairs the slow and the fast corner together, each corner
with the blocks' own view of that corner (``flow/vhm_top/layout.mk``). Detailed routing, fill,
the final report and the GDS then ran from the saved global-route database, against RAY's routed
views. RAY's routed abstract is equal to the one from its tree.

.. image:: vhm_top_routed.png

The picture is drawn from the final GDS with ``flow/vhm_top/routed_picture.py``. It shows the
top's own wires (M2 light blue, M3 blue, M4 green, M5 orange, M6 red, M7 violet) and the cells
and blocks as frames, with RAY in the west column and BANK0 to BANK3 north to south. The M7
straps run over the BANKs, and the spine and east channel are filled with M7.

Clock tree against the blocks
-----------------------------

The blocks keep their clock pins on the net (``flow/vhm_top/clock_step.tcl``). The tree builder
reads each pin's insertion delay from the block's view (``max_clock_tree_path``) and delays the
top's register tree by that much, so the block's registers and the top's see the clock together.

The first attempt ran against views written from the blocks' placed databases, whose clock pins
still drove the unbuffered clock nets. RAY's view claimed 8.0 ns of insertion and the BANK's
0.6 ns, and the builder answered with 1,643 delay buffers, after which detailed placement failed:

.. code-block:: none

   [INFO CTS-0036]  inserted 1643 delay buffers
   [ERROR DPL-0036] Detailed placement failed.

A second attempt, against BANK views written from its placed database by a make rule that had
not been overridden, put the top's registers at 1,392 ps and stopped the hold repair at
-468 ps. With views from the blocks after their own trees (BANK 238 ps, RAY 254 ps at the slow
corner) the builder inserted 92 delay buffers, and the balance reads
(``flow/vhm_top/report_clock.tcl``, placement parasitics):

=================  =========================  =========================
Clock at the pin   slow (late)                fast (early)
=================  =========================  =========================
top registers      614.5 ps (539 to 680)      340.7 ps (293 to 389)
BANK0 to BANK3     +320 to +374, -56 to -3    +181 to +216, -5 to +29
RAY                +310, -51                  +204, +16
=================  =========================  =========================

Each block's row gives its pin arrival and then the pin plus the block's own insertion against
the top's mean. ring_clk came out within 27 ps at the slow corner and 50 ps at the fast one
(76 top registers at 241 ps). RAY's routed view gives 281 ps of insertion at the slow corner and
188 ps at the fast one, 27 and 35 ps more than the view from its tree that the top was balanced
to. Against the routed views RAY's registers sit 7 ps before the top's mean at the slow corner
and 65 ps after it at the fast one, and the BANKs' stay as above (their views were routed).
These figures use placement parasitics and are estimates.

Hold repair
-----------

The tree spreads the top's 6,436 registers over about 140 ps, mainly along the 400 um spine. The
flow SDC leaves scan_en free, so every scan hop across that spread needs hold buffers, and the
first repair stopped at the stock limit of a fifth of the instances:

.. code-block:: none

   [INFO RSZ-0046] Found 7889 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4884 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The top now repairs with its own hook (``flow/vhm_top/clock_repair_step.tcl``) at up to half the
instances, with 10 ps of hold margin, and the flow mode no longer times the scan ports at the
function period, where the BANK's scan_en setup (-242 ps) kept the setup repair busy on paths
that only the shift mode has. The repair then met hold at both corners with 10,283 buffers, which
took the top's cell area from 3,512 to 4,776 um2. A tree with less spread along the spine would save most of
them, and is the next improvement.

Grid and constraints
--------------------

The vias between the M6 and M7 straps, over the channels and over the BANKs' M6 supply pins, now
take a cut pitch of 0.34 um by 0.08 um. pdngen's default array sets its cuts 34 nm apart, where
the deck's V6 spacing rules want 45 nm, which only the GDS check shows.

The crossbar no longer stores the sign bits of lanes 1 to 3, so RAY's three constant outputs now
drive nothing at the top. The case analysis that stated them would match no path and is gone.

Routing
-------

Global route on M2 to M7 had no overflow, M3 being the busiest layer at 15%. Its repair found
788 hold endpoints within the 10 ps margin, but the stock limit let it add only 4 buffers, since
the tree's repair had already used more than a fifth of the instances:

.. code-block:: none

   M3             1115448        171330           15.36%             0 /  0 /  0
   M5              821518        103586           12.61%             0 /  0 /  0
   M7              763924         48813            6.39%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 297946 um
   globalroute__timing__setup__ws 92.4012
   globalroute__timing__hold__ws 5.78834

The first detailed route ran on four threads beside two sign-off runs and was stopped in its
second pass (3,416 markers at 80%). We ran it again from the same global-route database on eight
threads, with the stage engine called directly (the make rule would have started again from the
floorplan, see below). It converged in seven passes and 47 minutes:

=====  ========  ============  ===================================================
Pass   Markers   Time (min)    Where
=====  ========  ============  ===================================================
0      10,415    11.6          M2 4,663, M3 3,323 (end-of-line, spacing, shorts)
1      1,462     14.5          M2 end-of-line keep-out 261, M3 spacing 367
2      1,067     8.2           M2 end-of-line keep-out 249, M3 spacing 235
3      31        4.5           M2 and M3
4, 5   6, 6      0.9           M3 spacing to VSS via stacks in the east channel
6      0         4.5
=====  ========  ============  ===================================================

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 0.
   5_2_route                       2807          11832 c26a87ba76a54475b04c

The markers fell by a factor of seven in the second pass, so the spine with its hold buffers was
crowded but not blocked. The earlier run was slow because of its four threads on a loaded
machine. The six markers that held for two passes were M3 spacing to the VSS via stacks near the
east edge (x 175 to 186 um). The wire length is 251,654 um with 272,037 vias, 100 mm of it on
M3. Fill, the final report and the GDS (with RAY's and the BANK's own GDS merged) took five
minutes more.

Sign-off of the routed top
--------------------------

The first sign-off run of timing and layout on the final database passed routing (no marker, no
open or short), the grid, power and IR drop (1.08%, 7.6 mV, against the top's share of 1.5%), and
setup (+188 ps at the slow corner). It found three misses:

.. code-block:: none

   fail hold/func/FF: -0.010735 ns (at least 0), rst_dist_q$_DFF_P_/QN to
     u_xbar.g_lane[1].g_bank[0].g_free.u_queue.g_slot[0].data_q[0]$_DFF_P_/SI; 18 of 13455 endpoints miss
   fail hold/func/TT: -0.003994 ns, u_merge.g_bank[3].u_buffer.g_slot[2].data_q[61]$_DFF_P_/QN to
     u_xbar.send_data_q[189]$_DFF_P_/SI; 4 of 13455 endpoints miss
   fail slew/func/SS: 5 pins over; worst u_xbar.g_lane[0].g_bank[2].g_hit.u_queue.g_slot[2].u_gate.u_icg/ENA
     0.3343 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.064598 ns (at most 0.0625), u_top_ring.sent_q$_SDFF_PN0_/CLK at 0.4829,
     mean 0.5475; 4 of 138 port registers over

The hold misses are scan hops (Q to SI) that the global-route repair left within its margin
because of the buffer limit. Routed wires then took the last 10 ps. The four early port
registers are the merge's output slice (out_valid, out_last, skid_valid_q) and the ring node's
blk_tready register, which share clock leaf 24 at 483 ps against a mean of 547 ps. They miss by
1 to 2 ps at the slow corner only.

We wrote a repair on the routed database (``flow/vhm_top/route_repair.tcl``). It reads the SPEF
that sign-off extracted at the slow and the fast corner, gives the four port registers a BUFx4f
of their own on their clock, repairs slew and hold (10 ps margin, up to half the instances),
legalizes, removes the wires of every net on a new, moved or resized cell and routes those nets
again. The repair matched sign-off's figures exactly before it started, and added 6 slew and
342 hold buffers for 328 endpoints. 3,695 nets were routed again, but detailed routing
treated the whole die again and stopped in its third pass on a pin that no one had touched:

.. code-block:: none

   [INFO RSZ-0046] Found 328 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 342 hold buffers.
   nets routed again: 3695
   [INFO DRT-0199]   Number of violations = 4958.
   [INFO DRT-0199]   Number of violations = 1002.
   [ERROR DRT-1231] Pin u_merge.g_bank\[3\].u_buffer.g_slot\[3\].data_q\[99\]$_DFF_P_/SE does not have access point

An earlier version extracted parasitics in the same session before routing, which drops the
router's patches and gave 328,000 markers in the first pass. It was stopped and is not in the
table. The final database and GDS are therefore the ones before the repair, and the whole
sign-off run was made on them.


The whole sign-off run on the same final database took 34 minutes (``SIGNOFF FAIL``). Its
testbench, coverage, mutants, design, size and goals passed, and so did gatesim, equivalence,
LVS (metal traced to the pins), DRC (164 of the 820 windows, no marker outside the rules that
stock blocks break) and levels, now that both blocks have passed their own runs. Those checks
and the layout checks above fail only on the rows that still list them as pending. The
misses are:

===========  ===========================================  ====================================
Check        Item                                         Figure
===========  ===========================================  ====================================
slack        hold at FF and TT, func and shift            -10.7 ps (18 endpoints), -4.0 ps (4)
electrical   slew at SS, func and shift                   334 ps at an ICG enable, limit 320
clocks       port_skew/func/SS/clk                        64.6 ps, limit 62.5 (4 of 138)
crossings    unlisted/func                                24 crossings without an entry
record       runs/signoff.csv                             no row for vhm_top
===========  ===========================================  ====================================

The crossings are the top ring node's flush and shadow handshakes (request and acknowledge
levels and the held shadow bundle) and the two reset synchronizers, all of the kinds that the
blocks already list. Equivalence and the RTL check compared only with scan_en at 0.

Stage keys
----------

``make route-top`` cannot be used on the present build folder. The floorplan key hashes every
``flow/vhm_top/*.tcl`` file, ``report_clock.tcl`` included, and that report was rewritten after
the key was cut, so make would start again from the floorplan. The route, fill, final report,
GDS, views and picture were therefore run with the same stage engine calls and scripts as the
make rules, and the build folder's ``route.done`` and ``gds.done`` were set by hand. The GDS
needs the blocks' layouts, which ``flow/vhm_top/views.mk`` now passes to the top's GDS step
(``ADDITIONAL_GDS``).

========================  ========  ========  =========  ========  ======  ==========  ==========================
Stage                     WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC     Area (um2)  Result
========================  ========  ========  =========  ========  ======  ==========  ==========================
placed                    0 (+236)  0         +15.9      0.100     0       3,512
tree, placed views                                                                     stopped in DPL-0036
tree, stock hold limit                        -86.2                                    stopped in RSZ-0060
clock tree                +151.0    0         +6.3                         4,776
global route              +92.4     0         +5.8       0                 4,776
detailed route, 4 cores                                  0         3,416   4,776       stopped in the second pass
detailed route, 8 cores   +121.7    0         -9.9       0         0       4,776       final database and GDS
sign-off, timing/layout   +188.2    0         -10.7                0       4,526       hold, slew, port skew open
repair, routed database                                            1,002               stopped in DRT-1231
sign-off, whole run       +188.2    0         -10.7                0       4,526       SIGNOFF FAIL, as above
========================  ========  ========  =========  ========  ======  ==========  ==========================

The slack of the tree, global and detailed route rows is the flow's own, with the flow SDC at
both corners, and the detailed route row is from the final report with routed parasitics
(29 hold endpoints, -81 ps in all). The sign-off row is the worst over both modes and the slow,
typical and fast corners, and its area leaves out taps and fill. The stock final report reads the
SPEF once for both corners, which is 0.8 ps from sign-off's hold figure here.

What failed or went unchecked
-----------------------------

* Hold at the fast and typical corners (-10.7 and -4.0 ps), five slew pins at the slow corner
  (334 ps against 320) and the port skew of four blk\_ registers (64.6 ps against 62.5) are open
  on the final database. The repair that closes them stopped in DRT-1231. The next attempt will
  also remove the wires of the nets whose pins the router names and route again. A rebuild from
  the global route with the repair's buffer limit raised there would avoid the repair.
* The top's own views at the typical and fast corners are written with the blocks' slow views,
  because the views script maps the kit's corner tags and the blocks' files carry none.
* The top's crossings need their entries in the sign-off configuration, and the run has not been
  recorded in runs/signoff.csv.
* DRC ran on a sample of 164 windows of 820. Mutants passed, with survivors in the BANK's LRU
  engine and bundle transfer and in the merge buffer's empty flag.
* Flat timing across the levels, port skew with the blocks' registers and the scan shift
  simulation of the routed top are not measured here.
