Clean rebuild of every level with make signoff
================================================

``make signoff`` ran from an empty build folder in a fresh clone, with BANK and
RAY side by side on 4 threads each, then the top on 8, then the own scripts.
The clone was at commit 8e3793e when it started. Commit 12978ce (the top's late
clock leaves, below) changes only the top's clock-tree scripts and settings, and
it was pulled into the clone while the blocks were being routed, so the blocks
were built from 8e3793e and the top from 12978ce. Stage keys hash content, so
the blocks' stages are the same under either commit.

Stage times
-----------

Wall times from the stage files (``scripts/stage_times.py``), start 01:05 UTC.
The top's synthesis waits for both blocks' sign-off runs, which ended at 02:17.

==========  ============  =========  =========  =========
Stage       BANK (min)    RAY (min)  Top (min)  Notes
==========  ============  =========  =========  =========
synthesis   0.8           2.7        0.8        top after the blocks
floorplan   0.5           0.8        0.6
placement   1.6           4.4        3.8
clock tree  1.2           2.7        2.4
global      2.6           6.2        4.1
route
detailed    19.3          42.5       45.8
route
ECO         none          none       43.8       routed round 40.3, swap round 3.5
GDS, views  1.6           6.0        5.4
sign-off    10.0          6.8        about 32
==========  ============  =========  =========  =========

The blocks were signed off 72 minutes after the start, and the top's views
were written at 04:04, three hours after the start.

Verdicts
--------

=========  ======================================================================
Level      Whole sign-off run
=========  ======================================================================
vhm_bank   SIGNOFF PASS, 29 passed, record 18 of 18 (setup +180.4 ps, hold +9.4 ps)
vhm_ray    SIGNOFF PASS, 29 passed, record 18 of 18 (setup +22.6 ps, hold +9.5 ps)
vhm_top    SIGNOFF FAIL, 29 passed, electrical failed on one pin; record 18 of 18
           (setup +200.5 ps, hold +7.4 ps, 213.3 mW, cell area 3,879 um2)
=========  ======================================================================

The BANK's and RAY's final databases are byte for byte those of the earlier
rebuild. The top's one failure:

.. code-block:: none

   FAIL  electrical   11 of 13 items passed, 70 s
           fail slew/func/SS: 1 pins over; worst scan_output_buffer_1/Y 0.3377 ns (at most 0.32)

After the restitch along the tree, chain 1 ends at u_xbar.send_data_q[43], at
(84.8, 304.6) um, while its scan_out port is at (190.0, 176.4) um. The chain's
output buffer stands beside the last flop, so a BUFx2 drove 233 um of wire, and
repair_design leaves a buffer that drives a port as it is. The ECO's routed
round now gives a port buffer over 250 ps at SS a BUFx6f (commit 197d337).

The top's clock tree
--------------------

The routed top of the earlier rebuild spread its registers over 104.7 ps at SS
and 78.2 ps at FF, against the specification's 100 and 70. The late tail was
nine leaves of the free registers' tree behind two buffers that the tree
builder's repair of long clock nets had put on one net (about +54 ps at SS).
The early tail was leaves that already had the three delay buffers allowed,
and gated leaves whose lateness moved with the mean.

Three changes were tried at the tree stage, on the placed top, with the flow's
estimate:

==============================================  ===========  ===========
Tree                                            Spread, SS   Spread, FF
==============================================  ===========  ===========
as before (one pass, three delays)              100.4 ps     82.1 ps
late leaves hung one level up                   145.7 ps     120.0 ps
late leaves on a branch of their own, two       50.9 ps      32.7 ps
passes of up to five delays
==============================================  ===========  ===========

Hanging the late leaves one level up left one repair buffer driving the whole
long net, which made them later still. A branch buffer at the late group's
centroid, fed from the tree net whose arrival meets the mean, removed the
repair buffers instead. The third row is the committed tree. On the routed
top of the clean rebuild, the clock figures check reads:

.. code-block:: none

   ok   SS func clk spread 85.6 ps (late arrivals at 6436 top registers, 352.9 to 438.5, mean 392.6), limit 100
   ok   FF func clk spread 60.2 ps (early arrivals at 6436 top registers, 203.6 to 263.9, mean 225.9), limit 70
   ok   SS func hold buffers 2269 (clock tree cells 1544 apart), limit 3000

Every other clock figure passes as well (blocks within +23.6 ps of the top's
mean on clk and +39.6 ps on ring_clk, block pin slew at most 13.7 ps), and the
row of checks-clocks-top left signoff/pending.

Own scripts
-----------

On the clean rebuild's databases, the scan shift simulation passes on every
chain of every level (BANK 4 chains, RAY 4, top 24 with 20,598 flops), and the
levels, clock and clock-figure checks pass. The flat timing check reads setup
+22.6 ps (inside RAY) and hold +23.1 ps at SS in func.

Revision 2 ECO of the BANK
--------------------------

The ECO stage (``make gds-bank-eco``, with the cell limit raised to 2,000 for
this run) computed its patch against the BANK's routed database in under two
minutes: 1,745 cells to add (1,555 gates, 159 inverters, 31 registers) and
1,196 dead gates to remove. The new cells were legalized with every base cell
locked (largest move 7.5 um, no base cell moved). With every wire destroyed and
the whole block routed again, the detailed router started at 7,294 markers and
stood at 957 after six iterations of 6 to 7 minutes each, on a machine shared
with the top's rerun, and was stopped. The earlier patch of 1,886 cells had
reached 7 markers only after 22 iterations. The patch's size is the first
thing to fix: 550 of the BANK's registers take a new next state, because the
probe pipeline's freeze now follows the full-window allocation.

The top after the port-buffer fix
---------------------------------

The top was run again from its ECO stage with commit 197d337 (run top_fix1,
in a copy of the clean build). The routed round gave the scan_out buffer its
BUFx6f:

.. code-block:: none

   port driver: scan_output_buffer_1/Y 337.6 ps, now BUFx6f_ASAP7_75t_L
   eco: 26 cells new, moved or resized, on 50 nets

After the full reroute, sign-off's slack, clocks and every other check run so
far passed, but electrical failed again on another pin, 2.3 ps over:

.. code-block:: none

   fail slew/func/SS: 1 pins over; worst u_xbar.g_lane[0].g_bank[2].g_hit.u_queue.g_slot[3].u_gate.u_icg/ENA 0.3223 ns (at most 0.32)

Its driver is a NOR2x1 already in SLVT, so the swap round, which now also
tries a faster flavour on a pin over its slew limit (commit 679635d), cannot
mend it without routing. The routed round now repairs every pin above 90% of
its slew limit before its full reroute (commit 2117185).

The top with a slew margin in its ECO
-------------------------------------

Run top_fix2 took the top of the clean rebuild from its ECO stage again, with
commit 2117185, in a copy of the clean build. With the 10% margin the routed
round's repair found nine pins instead of none, and after the full reroute
(18,631 nets, 0 markers) the whole sign-off run passed:

.. code-block:: none

   [INFO RSZ-0034] Found 9 slew violations.
   eco: 32 cells new, moved or resized, on 60 nets
   PASS  electrical   13 of 13 items passed, 114 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vhm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +199.0 ps at SS and hold +7.4 ps at FF, the cell area 3,879.8 um2
and the power 213.3 mW. That commit exported the margin from a file that
flow.mk includes at the top, so it also reached the blocks' stages; in a
clean rebuild RAY's global route then inserted one more buffer and its
database no longer matched. The margin now reaches the ECO's routed round
only (commit 8694b80), which is where top_fix2 used it, since its earlier
stages came from the clean build.
