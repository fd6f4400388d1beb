Second clean rebuild with make signoff
======================================

``make signoff`` ran from an empty build folder in a fresh clone, BANK and RAY
side by side on 4 threads each, then the top on 8. The clone was at commit
c9c4a09 when it started at 08:25 UTC. It took later commits while the blocks
were being routed (last 8983200, at 09:09), which change only the ECO scripts,
the records and signoff/pending. Stage keys hash content, so the base stages
are the same under either commit.

The first attempt of this run, at commit 5a74c50, was stopped after the
blocks: RAY's database differed from the first clean rebuild's, and both
blocks failed sign-off's rebuilt check. Two causes were found and fixed before
the run was started again:

* The ECO round's slew margin had been exported from a file that flow.mk
  includes at the top, so RAY's global route repaired slew with a 10% margin
  and inserted one more buffer. No stage key covers that file, so the built
  databases had kept their old results (commit 8694b80).
* The timing model writer orders scan_en's arcs against clk and ring_clk
  differently from run to run, so the BANK's typical view of one database came
  out in either order. The views now sort each pin's arcs (commit c9c4a09),
  and the committed views are the first clean rebuild's, sorted.

Stage times
-----------

Wall times from the stage files (``scripts/stage_times.py``), start 08:25 UTC.

==========  ==========  =========  =========
Stage       BANK (min)  RAY (min)  Top (min)
==========  ==========  =========  =========
synthesis   0.8         2.7        TOP_SYNTH
floorplan   0.5         0.7        TOP_FP
placement   1.4         4.0        TOP_PLACE
clock tree  1.0         3.4        TOP_CTS
global      2.3         10.0       TOP_GRT
route
detailed    23.7        40.0       TOP_ROUTE
route
ECO         none        none       TOP_ECO
GDS, views  1.6         5.3        TOP_VIEWS
sign-off    8.9         10.7       TOP_SIGNOFF
==========  ==========  =========  =========

The blocks were signed off 77 minutes after the start. TOP_DONE

Verdicts
--------

=========  ======================================================================
Level      Whole sign-off run
=========  ======================================================================
vhm_bank   SIGNOFF PASS, 30 passed, record 18 of 18 (setup +180.4 ps, hold +9.4 ps)
vhm_ray    SIGNOFF PASS, 30 passed, record 18 of 18 (setup +22.6 ps, hold +9.5 ps)
vhm_top    TOP_VERDICT
=========  ======================================================================

The BANK's and RAY's final databases are byte for byte those of the first
clean rebuild, and both now pass the rebuilt check against the committed
views. TOP_COMPARE

OWN_SCRIPTS
