Top rebuilt with its ECO stage
==============================

The first routed top (runs record "Top clock tree, routing and GDS") missed hold by 10.7 ps at
FF, the 320 ps slew limit on five pins and the port-register skew on four registers, and its
repair on the routed database stopped in DRT-1231. This record covers the runs that replaced it:
an ECO stage in make (``make eco-top``, ``flow/lib/eco.tcl``), tried on the first routed
database, and a rebuild of RAY and the top from committed files through that stage.

Why RAY and the top were built again
------------------------------------

Each stage's key hashes the content of the files it reads. For RAY and the top the floorplan key
no longer matched the committed files (the shared flow scripts and the top's own scripts had
changed after those stages ran), so their databases could not be shown to come from the
committed flow. The keys now hash only the files that each stage reads (report, picture and view
scripts are inputs of none), threads are pinned per level (BANK and RAY 4, top 8), and ``make``
rebuilt RAY from its floorplan and the top from synthesis. The BANK's keys matched, so its
database stands.

RAY came out the same: its final report gave +22.56 ps of setup as before, its Liberty views are
equal to the earlier ones in canonical form (``flow/lib/liberty_canon.py``), and its whole
sign-off run gave ``SIGNOFF PASS vhm_ray: 28 passed`` with the record check passing against
runs/signoff.csv.

The BANK's and RAY's views, written again from unchanged databases, differed from the earlier
files in their bytes: the timing model writer orders a pin's arcs (scan_en against clk and
ring_clk) differently in each session. The top's stages therefore follow a key of the views in
canonical form, in which every Liberty group's subgroups are sorted.

ECO on the first routed top
---------------------------

The stage extracts parasitics from the routed database in a session of its own and reads them
at the slow and the fast corner; its figures before repair matched sign-off's (hold -10.7 ps at
FF). Port registers are found as sign-off finds them, through the sign-off's own SDC procedures
for the mean clock arrival (``flow/lib/port_clock.tcl``): it named the same four registers
(64.6 ps before the mean) and hung them on a BUFx4f of their own. Slew (4 to 6 buffers) and
hold (10 ps margin, up to half the instances) were then repaired, only new and resized cells
moved in detailed placement, and the nets on changed cells were routed again.

.. code-block:: none

   port clock: u_top_ring.sent_q$_SDFF_PN0_/CLK 64.6 ps before the mean of clk
   port clock: 4 port registers on clknet_leaf_24_clk_regs behind eco_port_clock_buffer_0
   [INFO RSZ-0046] Found 374 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 408 hold buffers.

Tries, on that database:

* With the nets of cells beside each changed cell routed again too (3,084 nets), the router
  stopped in its third pass in DRT-1231 on the same SE pin as the session before
  (``u_merge.g_bank[3].u_buffer.g_slot[3].data_q[99]``).
* The second try could not find that cell: the router prints the name with its escaped brackets,
  as the database keeps it. Fixed.
* The third try routed that cell's nets again too and converged to 0 markers in 38 minutes. A
  sign-off run of slack, clocks and electrical on its result passed clocks (port skew) and
  electrical (slew), and found one new hold miss, -18.6 ps at FF on a scan hop in the crossbar,
  also -1.6 ps at SS: a net routed again beside a changed cell came out shorter than before.

The stage now routes again only the nets of changed cells, and runs a second round on the
first round's result with new parasitics, to a 3 ps margin; a round with nothing to repair
routes nothing.

Rebuild of the top
------------------

The top ran from synthesis with the committed flow, against RAY's rebuilt views.

=================  ==============================================================
Stage              Figures
=================  ==============================================================
synthesis          14,050 cells (6,512 flops, 86 clock gates), SLVT 21.0%
clock tree         7,219 hold endpoints, 10,145 hold buffers; setup +86.4 ps (SS),
                   hold +10.0 (SS), +2.9 (FF); no port register over 45 ps
global route       no overflow (M3 15.6%); the stock repair stopped at its buffer
                   limit after 18 buffers (1,108 endpoints within the margin), the
                   top's own repair added 23; setup +27.0 ps, hold +12.5 (SS),
                   +9.8 (FF)
detailed route     0 markers after 8 passes (9,705, 1,377, 1,130, 62, 7, 3, 3, 0),
                   49 minutes on 8 threads
final report       setup +49.9 ps, hold -15.1 ps, 78 hold endpoints, 6 slew pins
ECO, before        setup +41.7 (SS), hold -15.1 (SS), -7.0 (FF)
ECO, repair        4 slew buffers, 319 hold buffers for 429 endpoints; 620 nets
                   routed again
=================  ==============================================================

ECO tries on the rebuilt top
----------------------------

=====  ===============================================  =========================================
Try    Change                                           Result
=====  ===============================================  =========================================
A1     changed nets only (620)                          DRT-1231 in the third pass (3,159, then
                                                        686 markers) on
                                                        ``u_merge.g_bank[3].u_buffer.g_slot[2].data_q[88]/SE``
A2     the same, with that cell's nets                  stopped by us to try B
B      pin access for every pin before the route        stopped by us: the router's own pin access
                                                        already covers all 36,189 instances, with
                                                        no pin left without an access point
C1     a free site beside every placed cell             DRT-1231 on the same SE pin (3,219 markers
                                                        after the first pass)
C2     C1 with that cell's nets                         DRT-1231 in the third pass (3,240, then
                                                        670) on
                                                        ``u_xbar.g_lane[0].g_bank[0].g_hit.u_queue.g_slot[0].data_q[3]/SE``
D      every wire routed again in the first round       see below
=====  ===============================================  =========================================

In every stop the pin belonged to a net that the ECO had not touched, and the router stopped
when a later pass ripped that net up beside the rerouted ones. Naming the pin and trying again
found a new one each time, so the stage no longer does that: its first round routes every wire
again along the global routes, as the first route did, and only a second round with little to do
routes the changed nets alone. The padding of try C stays in the script; it did not prevent the
stop.

Try D: two rounds
-----------------

.. image:: vhm_top_eco_round1.png

The picture is the rebuilt top after the first round, drawn from its database with
``flow/lib/picture.tcl``: RAY in the west column, BANK0 to BANK3 north to south, the top's
cells (blue) along the spine, in the channels and in the east column, and the grid's straps.

The first round repaired as in try A (4 slew buffers, 319 hold buffers for 429 endpoints, no
port register over 45 ps early) and routed every wire again, 27,376 nets beside the 620 of the
changed cells. It converged to 0 markers in 9 passes and about 70 minutes on 8 threads, beside a
CI run:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 10504.
   [INFO DRT-0199]   Number of violations = 1489.
   [INFO DRT-0199]   Number of violations = 1220.
   ...
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The second round read the routed result with new parasitics. Setup stood at +40.0 ps (SS) and
+300.3 (FF), slew had no miss and no port register was over 45 ps early (four were over 45 ps
late). Hold, which the first round had repaired to +10 ps on global-route parasitics, read
-16.5 ps at SS and -8.2 at FF on 40 endpoints, the worst at the D pins of one crossbar queue
(``u_xbar.g_lane[0].g_bank[2].g_hit.u_queue.g_slot[0].data_q``): the routes of every net had
changed, and some came out shorter. The round added 15 hold buffers (+4.4 ps at SS, +3.7 at FF
on global-route parasitics) and routed their 30 nets, and the router stopped again in DRT-1231
on ``u_merge.g_bank[3].u_buffer.g_slot[2].data_q[88]/SE``, the pin of try A, after 750 and 576
markers. Its fallback, every wire routed again, was left running when the work was landed; it
would move hold again by as much as the first round did.

What stands and what comes next
-------------------------------

* The rebuilt top has a routed database with no marker before its ECO, and a first ECO round
  with no marker, but no final database from the stage and no whole sign-off run. The first
  routed top's misses remain in signoff/pending with what the rebuilt top's flow timing shows.
* Routing again only what an ECO changes stops in DRT-1231 on this top, on SE pins of untouched
  nets in the merge buffer and the crossbar queues, and routing every wire again moves hold by
  up to 26 ps. The next attempt closes the last hold endpoints without new routing: on a routed
  database, swapping a cell for its slower threshold flavour keeps its footprint and pins, so
  the hold buffers on the failing paths can move from LVT to RVT with only a new GDS. A larger
  hold margin in the first round (the 26 ps that the full route moved) is the second choice.
* The flat timing check, the IR split and the record wait for the rebuilt top's whole run.
