Revision 2 by ECO on the routed databases
=========================================

The ECO stage (``make gds-LEVEL-eco``, eco/) synthesizes revision 2, computes a
patch against the level's routed base database, proves it and routes the
level again. The specification allows 500 added cells a level. The first two
patches added 1,886 and then 1,745 cells at the BANK and 806 at RAY (runs
eco_bank_patch and eco_ray_patch in clean_rebuild.rst). This record covers the
third attempt at the patch's size and the routes and sign-off runs of
revision 2 that followed.

Why the patches were large
--------------------------

Two causes showed in the BANK's patch log. First, 537 register pairs that the
SAT sweep could not prove were taken as changed, and each one's next-state
cone was copied from the new netlist. The BANK's free, pending and touched
vectors (64 bits each) were among them. Random and biased simulation never
told them apart, because they differ only when the sequencer's state, a full
window and one block index meet. The solver found a counterexample for each
within 20 conflicts. Second, a changed control such as the probe's freeze,
which now also holds the pipeline while a window allocation waits, reaches
most of the probe's registers, and the new netlist rebuilds every one of their
next states around it.

Changes
-------

Three additions to eco/patch.py, described in the specification, section
Making the patch:

* Counterexamples of failed register proofs go into 1,024 reserved simulation
  patterns, so that matching sees the difference from then on.
* Rectification moves base gate pins to a net of the new netlist, chosen
  greedily by how many differing register inputs one move corrects without
  spoiling any.
* The copied gates can be mapped again by ABC as one network for the fewest
  cells (deepsyn for 20 iterations, then amap at unit area; option --area).
  The stage kept it at first and dropped it after the routes below.

=====  ===============  ==============================  ================
Level  Second attempt   Counterexamples and             With area
                        rectification                   mapping
=====  ===============  ==============================  ================
BANK   1,745            1,743 (763 pins changed)        1,408
RAY    806              558 (130 pins changed)          484
Top    none             13                              13
=====  ===============  ==============================  ================

Rectification found moves for the freeze (4 pins of one base net corrected 87
register inputs, another 4 pins 87 more) and for RAY's mask and step transfer
(34 and 40 inputs), but left most of the BANK's differences. The BANK's change
reaches the write ports of its four bucket SRAMs (206 pins), the probe stages,
the three 64-bit vectors and the sequencer's key, and the patch replaces far
more base logic than the about 330 cells by which a flat synthesis grows. A
fresh synthesis of revision 2 by the flow is 521 cells larger than the base at
the BANK and 876 at RAY. RAY's patch now adds fewer cells than that because it
keeps most of the base logic in place.

Runs
----

Both blocks were patched and routed by ``make gds-ray-eco`` and
``gds-bank-eco`` on the clean rebuild's databases, at commit 7bf8b54 of the
patch (the later commits change only the top's handling in eco/patch.py, and
RAY's edit script from the final eco/patch.py is the same file). The route
stage edits the database, places the new cells with every base cell locked
(0 base cells moved), routes every wire again, repairs antennas and compares
the timing on extracted parasitics with the base's.

RAY (run eco_ray_route3, 36 minutes, 4 threads) routed to 0 DRC markers after
four iterations, and the stage then stopped on its timing check:

.. code-block:: none

   eco: edits made, 113 nets emptied
   eco: 0 base cells moved, 859 nets routed again
   eco: every wire routed again (47689 more nets)
   eco: detailed route left 0 violations after 0 antenna rounds
   [ERROR FLW-0933] eco: the edits broke timing: slow setup -339.6 ps (base 19.5),
     slow hold -89.5 ps (base 23.0), fast hold -78.4 ps (base 9.5)

The worst setup path starts at a new flop with 41 loads (slew 294 ps), runs
through the range compare as the area mapping built it, ten gates deep, and
ends at a buffer clock gate's enable in RAY's lane buffer. New flops also
joined scan-enable branches that were already near their limit, and 171 SE
pins read up to 332 ps against 320. The route stage places and routes but
repairs nothing, so slew, fanout and the new logic's depth stand as the patch
made them. A repair of the new nets after placement is the next change. It
will add buffers and resize, so RAY's count will rise above 484, and the
choice between the area mapping and the flow's delay mapping (445 gates for
RAY's cone against 380) has to be made on the repaired timing.

The BANK's route (run eco_bank_route3) started from its 1,408-cell patch and
stood at 7,985, 3,622 and 3,337 markers after its first three iterations of
about 7 minutes each. It was stopped, since the same timing check would stop
it for the same causes.

Repair in the route stage
-------------------------

The route stage now repairs the new logic after the edits (commit c104ce2).
Every net that the edits left alone and every clock net is marked dont_touch,
so the resizer buffers only the changed nets and resizes only the cells on
them, on placement estimates. Pin swaps, gate cloning and buffer removal are
skipped, because they move pins off kept nets (the first try stopped on that
in ODB-0372).

==================  =====  =========  ===========  =================  ======================
Run                 Patch  Repair     DRC markers  Setup at SS        Result
                           added
==================  =====  =========  ===========  =================  ======================
eco_ray_route4      484    118        0            -29.4 ps (base     timing check failed
(area mapping)                                     +19.5)
eco_bank_route4     1,408  173        1,833 after  not reached        stopped
(area mapping)                        7 passes
eco_ray_route5      558    132        0            -9.4 ps (base      timing check failed
(delay mapping)                                    +19.5)
==================  =====  =========  ===========  =================  ======================

On RAY's area-mapped patch the repair brought the estimated setup slack from
-242.6 to -1.2 ps and inserted 107 hold buffers, most on the new bits of the
STEP and RANGE_MAX transfer, and hold came out met after the route. Setup did
not: the dropped-point counter's incrementer, which the area mapping built as
a chain of five OR5 gates, ends at -29.4 ps. Since the repair alone adds more
than the 16 cells that the area mapping had saved below the limit, the patch
stage now keeps the flow's delay mapping. With it the repair reached +16.1 ps
of estimated setup. One hold path, into u_ring.u_step_cdc.dst_data[8], stays
at about -39 ps on estimates in both runs, and came out met after the route.
After the delay-mapped route, setup ends at -9.4 ps and 74 pins read over the
320 ps slew limit: 56 scan-enable pins of the ring registers (up to 357 ps),
where the new ring-domain flops joined the chain, and 16 inputs of new gates
(up to 333 ps). The estimates found two slew violations where the routed
level has 74. A repair on the routed and extracted level, as the top's ECO
round makes one, is the next change. RAY's revision 2 then adds 690 cells
(558 and 132), over the specification's 500.

The BANK's area-mapped route with repair converged slowly (8,053, 3,541,
2,908, 2,236, 2,006, 1,891 and 1,833 markers after seven passes of about 8
minutes on a busy machine) and was stopped.

The top's stage (``make gds-top-eco``) computed its patch of 13 cells on a
copy of the first clean rebuild's top with the base views standing in for the
blocks' revision 2 views. Its route needs both blocks' revision 2 views and
has not run.

Spreading the new cells and a second repair
-------------------------------------------

The BANK's stalled route had one cause that the placement shows. The patch
gives each new cell the centre of the pins it joins, and the detailed placer
put up to 70 new cells into one 4 x 4 um bin beside base logic, so the pin
density there was far above anything in the base. The route stage now runs
the global placer on the new gates alone, at the flow's placement density
with every base cell fixed, before the detailed placer legalizes them. On the
same placed database this cut the largest bin from 70 to 46 new cells and the
global route's wire length of the new nets from 20,545 to 14,272 um, and the
BANK's route went to 0 markers in five passes (4,054, 480, 333, 5, 0). The
repair on placement estimates now follows that placement.

Estimates still read low on long nets, so a second stage (eco/repair.tcl)
repairs the changed nets on the extracted routed level and routes every wire
again if a cell changed. The first runs of the two stages showed five faults,
each fixed at its cause before the runs below:

* The repair stage wrote its database after an extraction in the same
  session, and the extractor's wire segments left the database without the
  detailed router's minimum-area patches (220 of 22,139 kept). Sign-off's
  routing check found 8,124 minimum-area markers on M2 and its DRC 8,209 via
  enclosure markers on the BANK. The database is now written first.
* The stage's timing check timed scan_en at the function period, as the
  flow's constraints do and sign-off never does, and stopped RAY at -32.2 ps
  on scan_en to a ring_clk SE pin behind the slew repair's two new buffers
  (+23.5 ps in function mode). Setup is now judged with scan_en held at 0, as
  in sign-off's function mode, and hold with scan_en free.
* RAY's first revision 2 sign-off (SIGNOFF FAIL) found 11 register clock pins
  over 60 ps of slew at TT, up to 82.3 ps at the dropped-point counter, whose
  flops the global placer had drawn up to 58 um from their leaf buffer. New
  registers are now legalized beside their leaf buffer first and stay fixed
  while the global placer spreads the gates. Stacked on the leaf's site as
  fixed cells, they had made the global placer diverge (GPL-0305).
* The same run found nine ring_in_data ports that reach new gates without
  their input buffer. New loads of an input port now move to the output of
  the port's buffer (17 pins at RAY).
* The pending row of the cell count had a key of the project's own, so
  sign-off did not read it and gave FAIL instead of OPEN. It is now keyed
  NAME:CHECK:ITEM.

=====================  =========================  =========================
Step                   BANK                       RAY
=====================  =========================  =========================
Patch (delay mapping)  1,743 cells                558 cells
Route stage repair     192 cells (97 slew, 95     121 cells (16 slew, 105
                       hold)                      hold, 4 resized)
Route stage route      4,137, 510, 349, 2, 0      9,594, 732, 465, 6, 0
                       markers                    markers
As routed, extracted   setup -24.4 ps, 97 pins    setup -55.1 ps (both in
                       over the slew limit        the flow's constraints),
                                                  69 pins over the slew
                                                  limit
Repair stage           20 cells (12 slew, 8       11 cells (5 slew, 6 hold)
                       hold), 1 resized
Route again            0 markers after 5 passes   0 markers after 7 passes
After the repair       setup +6.2 ps (SS), hold   setup +25.6 ps (SS,
                       +9.0 ps (FF)               function mode), hold
                                                  +6.6 ps (FF)
Sign-off               SIGNOFF OPEN, 28 checks    SIGNOFF OPEN, 28 checks
                       pass, cells_added 1,955    pass, cells_added 690
                       open (eco_bank_signoff)    and rtl open
                                                  (eco_ray_signoff)
=====================  =========================  =========================

Sign-off of the two blocks (``signoff run signoff/vhm_bank_eco.toml`` and
``vhm_ray_eco.toml``):

.. code-block:: none

   PASS  frozen       4 of 4 items passed
   FAIL  goals        2 of 3 items passed          cells_added 1955 (at most 500)
   SIGNOFF OPEN vhm_bank_eco (not signed off): 28 passed; open: goals

   PASS  equiv        5314 of 5314 registers' next states proved equal to the synthesised netlist
   FAIL  rtl          3 of 6 items passed          3929 of 4973 registers' next states differ
   SIGNOFF OPEN vhm_ray_eco (not signed off): 28 passed; open: rtl, goals

The frozen check passes at both blocks with the patch's added and removed
registers as its exceptions (eco/frozen_except.py), and it counts 0 and 2
base cells moved and 1 and 3 resized, far inside 1% of the instances. RAY's
rtl check is open. It finds 17 registers whose next state differs from the
revision 2 RTL, in the range stage's thresholds for sample 1 (bits 11 to 21),
its emit mask bit 1 and the lanes' pending flags, and it pairs 964 of the
RTL's registers with none of the netlist's. The same netlist is proved equal
to the revision 2 synthesis register by register, and its gate-level
simulation and the revision 2 bench pass, while the base revision's rtl check
proves all 5,625 registers. The cause was not found in this run, so RAY's
revision 2 netlist is not shown equal to its RTL, and the row stands in
signoff/pending. The revision 2 synthesis itself, loaded
from its scan netlist into a database of its own and given to the same check
(``--only rtl``), passes it (6 of 6 items, 76 s). The mismatch is therefore
in how the ECO netlist's registers pair with the RTL's, most likely base
registers that the patch reuses and whose names no longer match what they
hold. The two netlists hold 5,314 registers each, and 12 names differ: the ECO
netlist keeps the base's g_lane[0].u_lane.count_q[0][3] to [11], where the
revision 2 synthesis has count_q[1], [2] and [3] of that lane instead. Whether
these are the same flops under the names that synthesis chose was not checked. Two further leads, neither confirmed. The registers left
without a partner carry the same names on both sides (751 of the netlist's,
among them the geometry pipeline's u_square, u_step and stage_kind_q, the
lanes' position_q and count_q and points_dropped_q), so the check declined
to pair them rather than missing their names. And the thresholds, RANGE_MAX
and the pipeline's data registers have no reset, while points that the check
cannot prove rest on random runs, in which registers without a partner start
from unrelated states, which alone could make their readers differ.

The own scripts that need only the blocks were run on revision 2 (``make
CHECK CHECKS_REVISION=2``) and pass: the four-state RTL check on the revision
2 RTL (18,582 samples, 0 unknown), scan shift through every chain (BANK 2,247
flops on 4 chains, RAY 5,314 on 4, 0 failed shifts), levels (utilization
49.0% and 53.9%, SLVT 13.9% and 11.6%) and the blocks' clock figures (skew
84 and 77 ps on clk). The netlist four-state check, the top's scan and clock
figures, flat timing and the IR split need the top's revision 2 and were not
run.

Each block took about 70 minutes from patch to views at 4 threads, with the
two running side by side.

The top's revision 2 (``make gds-top-eco``, 8 threads) took the blocks'
revision 2 abstracts as masters and its patch of 13 cells, moved one new load
of an input port behind its buffer, and added 3 cells in the repair on
estimates. Every wire was routed again to 0 markers in 40 minutes (9,934,
1,315, 953, 31 markers after the first passes). The repair on the routed
level changed nothing, so the route stood. Its sign-off
(``signoff run signoff/vhm_top_eco.toml``, 19 minutes, DRC the longest):

.. code-block:: none

   PASS  frozen       3 of 3 items passed
   PASS  slack        30 of 30 items passed
   PASS  goals        4 of 4 items passed           cells_added 16, cells_moved 0
   FAIL  levels       vhm_ray ... says OPEN, vhm_bank ... says OPEN
   SIGNOFF OPEN vhm_top_eco (not signed off): 29 passed; open: levels

Setup is +198.0 ps at SS and hold +1.4 ps at FF (the base top: +199.0 and
+7.4 ps). The levels check stays open until the blocks' own open items close.
The configuration's power workload had named the bench run in a form that
sign-off does not read (an error in the first start), and now names it as
sign-off lists it.

``make signoff-own-eco`` on the three revision 2 databases then ran every own
script (12 minutes). All pass but one. The four-state checks on the revision
2 RTL and netlists, scan shift through every chain of every level, levels,
the blocks' clocks, flat timing (function mode setup +6.2 ps inside u_bank0
at SS, hold +1.4 ps at FF in the merge buffer, both modes), the IR split (top
1.10%) and clock slew pass. checks-clocks-top fails on the BANKs' clock pin
slew at SS, 20.1 to 20.3 ps at u_bank0 to u_bank2 against 20, where the base
top read at most 19.2 ps: the top's ECO routes every wire again, clock nets
included, and the block pins' wires came out slightly longer. The spread
(85.0 ps at SS, 59.8 at FF), the block offsets (at most +24.1 ps on clk and
+34.1 ps on ring_clk) and the hold buffers (2,272) pass. The miss is listed
in signoff/pending. ``make handoff-eco`` then wrote revision 2's 57 files to
build/handoff/rev2.

.. image:: vhm_top_eco_routed.png
