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
