Revision 2: RAY within the cell limit
=====================================

RAY's revision 2 added 701 cells against the specification's 500 (run
eco9_ray_signoff), after three attempts at the patch. This is the fourth. Its
change list and its two repair logs show where the cells went.

Cause
-----

The range limit clears the whole mask of a point beyond RANGE_MAX. Synthesis of
revision 2 folds that term into each of the 16 truncation compares, so no net
of the new netlist carries a compare's base value, and the patch copied all 16
compares with their thresholds: 110 of its 425 gates drive
``u_range.emit_mask``, where 16 AND gates on the base compares and one 8-bit
compare would do.

The route stage's repair inserted 105 hold buffers. The ECO session loads the
base's written SDC, which names the crossing ends between clk and ring_clk one
by one, so RAY's new bundle registers (``u_step_cdc`` and ``u_count_cdc``,
bits 8 to 15 and 32 to 47) were timed for hold from the other clock. The first
endpoint, ``u_ring.u_step_cdc.dst_data[9]``, read -61 ps against the 15 ps
margin. Sign-off only bounds those paths by a maximum delay.

Change
------

- ``eco/patch.py --reuse``: a changed register input whose new value is its
  base value ANDed or ORed with one net of the new netlist gets a single gate
  on its base logic. The base cone is copied into the new netlist, where the
  matching finds it in the base again. Candidates come from simulation, and the
  rewritten netlist must pass ABC's equivalence check against the synthesized
  one; a failure adds its counterexample to the patterns and the choice is
  made again. At RAY 13 pins take such a gate.
- ``--area`` for RAY: the copied gates are mapped again by ABC for the fewest
  cells. With the compares reused, only the range limit's 8-bit compare and
  the counters stay new, and their inputs come from registers.
- eco/route.tcl applies the crossing rules (constraints/crossings.sdc) again on
  the edited netlist before the repair.

The patch options are set per level in eco/eco.mk. The BANK and the top keep
the flow's delay mapping and no reuse.

Result
------

Run eco11_ray (commit 8bb8a18, RAY's revision 2 built again from its base
database at 4 threads; the views were committed at 24e20c0):

======================================  =================  =================
Figure                                  eco9_ray           eco11_ray
======================================  =================  =================
Patch (gates, inverters, registers)     558 (425, 29, 104) 406 (302, 0, 104)
Route stage's repair                    121 (16 slew,      52 (18 slew and
                                        105 hold)          setup, 34 hold)
Repair on the routed level              11                 17 (9 slew, 8 hold)
Renamed base registers                  11                 11
Cells added (sign-off)                  701                486
Base cells moved, resized               2, 3               7, 14
Setup at SS, function mode              +25.6 ps           +24.4 ps
Hold at FF                              +6.6 ps            +5.2 ps
======================================  =================  =================

.. code-block:: none

   eco after the repair, extracted
     worst setup slack slow -2.8 ps
     worst hold slack slow 21.0 ps
     worst setup slack fast 183.6 ps
     worst hold slack fast 2.8 ps
   eco: function mode, worst setup slack slow 24.4 ps

The -2.8 ps at SS is timed with scan_en free at the function period, which
sign-off never does; in function mode it is +24.4 ps (eco9_ray: -28.6 and
+25.6). On placement estimates the area-mapped counter of POINTS_DROPPED read
-236 ps, and the route stage's setup repair took it and the other 58 failing
endpoints to +4.9 ps with 39 cells resized and 4 buffers.

Sign-off (``signoff run signoff/vhm_ray_eco.toml --record``):

.. code-block:: none

   SIGNOFF PASS vhm_ray_eco: 30 passed; not applicable: antenna, levels, faults, record
   cells_added 486 (at most 500), cells_moved_pct 0.014 (at most 1)
   setup_slack_ns=0.024448 hold_slack_ns=0.005196 synth_cells=46307

The first run, before the views were committed, failed only the rebuilt check
(against the eco9 views), the goals check on the pending row that no longer
matched a failure, and the record check on cells_moved_pct.

The BANK was built again at the same commit. Its patch is the same (1,743
cells), and its final database equals eco10_bank's byte for byte. At the BANK
the reuse finds nothing: in a trial with --reuse the choice failed the
equivalence check in each of 8 rounds, each adding its counterexample, because its
changes show only under a full probe window, which random patterns seldom
reach. A trial of the route and repair stages that held the hold repair to the
endpoints whose paths the edits changed, and sized new drivers of 8 or more
loads, added 167 repair cells at the BANK instead of 212, and 59 at RAY
instead of 132 on the earlier patch of 558 cells. It was not landed, since the
BANK's patch alone is over the limit and RAY is within it.

The top's revision 2 was built again on the new RAY view (run eco11_top,
8 threads): the same patch (13 cells), 3 cells from the route stage's repair,
none from the routed round, 0 base cells moved. Run eco11_top_signoff:

.. code-block:: none

   SIGNOFF OPEN vhm_top_eco (not signed off): 29 passed; open: levels;
     not applicable: antenna, rebuilt, faults, record
   fail vhm_bank: build/signoff/vhm_bank_eco/report.json says OPEN

Setup is +199.1 ps at SS (eco9_top: +198.1). Hold at FF fell from +8.0 to
+3.5 ps, on the path from the top's scan_in[7] through its port buffer to
RAY's scan_in[3] pin (+11.4 ps in the base). That pin starts RAY's ring_clk
chain, which took 40 of the new registers. RAY's own hand-off timing reads
+4.2 ps of hold at FF in shift mode from scan_in[3] to that chain's first flop,
``u_ring.u_node.armed_q``, a base register; why that path lost margin was not
traced.

``signoff run signoff/vhm_ray_eco.toml --release`` then gave SIGNOFF PASS with
31 checks, the record check matching 19 of 19 figures (run release_ray_eco).
``make views-top-eco`` and ``make handoff-eco`` then wrote revision 2's hand-off
(57 files in build/handoff/rev2, its timing reports reading +3.7 ps of hold at
FF on the top's scan_in[7] path).
Not run: a clean rebuild of this revision.

.. image:: vhm_ray_eco11_routed.png
   :alt: vhm_ray revision 2 of run eco11_ray, routed
