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
markers. Its fallback, every wire routed again, ran out with that session and left no result.

Second round by threshold-voltage swaps
---------------------------------------

Every failing endpoint of the first round's result was a crossbar queue register that takes
RAY's ``lane_data`` through one hold buffer. The launching clock reaches RAY's clock pin at
245 ps and the queue registers at about 690 ps, through a chain of about 20 delay buffers that
the tree added to match RAY's own insertion delay. Only the first three buffers are common, so a
few percent between global-route and extracted wire delay on the rest moves hold by 20 ps or
more.

.. code-block:: none

   244.5 ^ u_ray/clk (vhm_ray)
   605.1 v u_ray/lane_data[26] (vhm_ray)
   658.0 v hold6604/Y (BUFx2_ASAP7_75t_R)
   ...
   687.4 ^ u_xbar.g_lane[0].g_bank[2].g_hit.u_queue.g_slot[0].data_q[26]$_DFF_P_/CLK
   -16.5   slack (VIOLATED)

The kit's RVT, LVT and SLVT cells have the same footprint and pin shapes and differ only in
their implant layers, so a swap keeps every routed wire. The second round
(``flow/lib/eco_swap.tcl``) takes the worst failing path, tries each cell of its launching clock
one flavour slower, each cell of its capturing clock one flavour faster and each data cell one
flavour slower, and keeps the swap that most raises the summed hold slack below the 3 ps margin,
as long as setup stays above 20 ps and no slew or capacitance violation is added. RAY's paths
out have 600 ps of setup slack and its paths in 51 ps of hold at FF, so a later clock at RAY's
pin costs nothing there. On the first round's result the round made five swaps in about a
minute:

.. code-block:: none

   swap: clkbuf_leaf_22_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R ..., hold shortfall -19.1 ps
   swap: ...g_slot[0].u_gate.u_icg ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL ..., hold shortfall -8.3 ps
   swap: delaybuf_5_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL ..., hold shortfall -3.5 ps
   swap: delaybuf_71_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL ..., hold shortfall -0.7 ps
   swap: clkbuf_2_3__f_...g_slot[0].u_gate.gclk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL ..., hold shortfall 0.0 ps
   eco after swaps, as routed
     worst setup slack slow 40.0 ps
     worst hold slack slow 4.5 ps
     worst hold slack fast 3.3 ps

``make eco-top`` repeated the first round exactly (the same marker counts in every pass, hold
-16.5 ps) and then made the same five swaps. No port register moved past 45 ps from the mean.

Whole sign-off runs
-------------------

.. image:: vhm_top_final.png

The picture is the final top, drawn from its GDS with ``make gds-picture-top``
(``flow/vhm_top/routed_picture.py``): the top's own wires by layer and the blocks as frames.

The first whole run on that database passed hold (+3.3 ps at FF), slew and port skew (46.5 ps
against 62.5), and failed one item beyond the pending rows that no longer had a miss under them:

.. code-block:: none

   fail slew/func/TT: 80.128 ps (at most 60), u_xbar.g_lane[3].g_bank[2].g_free.u_queue.nonempty$_SDFF_PN0_/CLK; 1 of 6512 pins over

The tree had put this register in a cluster whose leaf buffer stands about 100 um away (the
register at (106, 106) um, the buffer at (87, 185) um), as it already was after the tree. The
routed round now gives every register clock pin over 50 ps at the slow corner a BUFx4f of its
own beside the register, ahead of hold repair (``flow/lib/eco.tcl``, settings in
``flow/lib/eco.mk``). It found that pin alone (83.0 ps) and routed every wire again to 0
markers. Its route moved hold to -10.3 ps at SS and -9.5 at FF, and the swap round closed it with
five swaps (two of them again on RAY's leaf buffer and the queue's clock gate): hold +3.4 ps at
SS and +3.2 at FF, setup +38.5 ps, by the flow's timing.

The second whole run on the final top failed only on the pending rows for hold, slew and port
skew, which no longer had a miss under them, and left the record open. With those rows removed,
``signoff run signoff/vhm_top.toml --record`` passed and wrote the top's rows of
runs/signoff.csv:

.. code-block:: none

   PASS  slack        30 of 30 items passed, 79 s
   PASS  clocks       16 of 16 items passed, 159 s
   PASS  electrical   13 of 13 items passed, 76 s
   PASS  drc          3 of 3 items passed, 1210 s
   SIGNOFF PASS vhm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A plain run afterwards compared the record as well and gave
``SIGNOFF PASS vhm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``.

=========================  ==================  ==================
Figure (sign-off)          first swapped top   final top
=========================  ==================  ==================
setup, SS                  +34.8 ps            +34.2 ps
hold, SS / FF              +4.5 / +3.3 ps      +3.4 / +3.2 ps
clock-pin slew, TT         80.1 ps (1 pin)     40.3 ps
port skew                  46.5 ps             46.5 ps
IR drop                    1.21%               1.18%
DRC / router markers       0 / 0               0 / 0
power                      214.1 mW            214.1 mW
=========================  ==================  ==================

What stands
-----------

* The flat timing check (the top with its blocks' netlists and every level's sign-off
  parasitics) passes setup in both modes at both corners and hold at SS (+1.2 ps), and misses
  hold by 1.3 ps at FF on 3 endpoints from the crossbar's ``upd_data`` registers into BANK2's
  input registers, which sign-off times through the BANK's view and passes. It is listed in
  signoff/pending. On the first swapped top it had missed by 3.2 ps at SS from ``scan_in[2]``,
  where sign-off read +24.9 ps: the flat netlist's mean clock arrival takes in the blocks'
  registers, which moves the register that the port delays refer to.
* A larger hold margin in the swap round does not close the flat check. The swap round at 6 ps
  on the same routed database (by hand, in a flow variant of its own, not kept) made ten swaps
  and left hold at +7.6 ps (SS) and +6.0 ps (FF) by the flow's timing, and the flat check then
  missed by 1.9 ps at SS on the ``scan_in[2]`` path and by 0.1 ps at FF on the RAY scan hop. Both
  follow the flat model's own clock references rather than the hierarchical slack.
* The IR split passes: the top's 1.18% and the BANK's 0.78% add up to 1.95% against 3%.
* The ECO stage reruns both rounds when either script changes, although the swap round alone
  takes about a minute. Splitting it into two keyed stages would let the swap round rerun alone.
