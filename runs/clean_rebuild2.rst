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
synthesis   0.8         2.7        0.8
floorplan   0.5         0.7        0.6
placement   1.4         4.0        2.4
clock tree  1.0         3.4        2.5
global      2.3         10.0       4.1
route
detailed    23.7        40.0       47.9
route
ECO         none        none       46.3
GDS, views  1.6         5.3        5.0
sign-off    8.9         10.7       20.5
==========  ==========  =========  =========

The top's synthesis waits for both blocks' sign-off runs, which ended at
09:41, 77 minutes after the start. The top's ECO stage took 42.8 minutes for
its routed round and 3.5 for its swap round, and its views were written at
11:31, three hours and six minutes after the start. Its sign-off run ended at
11:51, 3 hours 26 minutes after the start.

Verdicts
--------

=========  ======================================================================
Level      Whole sign-off run
=========  ======================================================================
vhm_bank   SIGNOFF PASS, 30 passed, record 18 of 18 (setup +180.4 ps, hold +9.4 ps)
vhm_ray    SIGNOFF PASS, 30 passed, record 18 of 18 (setup +22.6 ps, hold +9.5 ps)
vhm_top    SIGNOFF PASS, 30 passed, record 18 of 18 (setup +199.0 ps, hold +7.4 ps,
           213.3 mW, cell area 3,879.8 um2)
=========  ======================================================================

The BANK's and RAY's final databases are byte for byte those of the first
clean rebuild, and both now pass the rebuilt check against the committed
views. The top's final database is byte for byte that of run top_fix2, which
took the first clean rebuild's top through its ECO stage with the slew margin.

.. figure:: vhm_top_clean2.png

   The top of this run from its GDS (``make gds-picture-top``): RAY west, the
   four BANKs north to south, the crossbar spine between them.

Own scripts
-----------

``make signoff-own`` was started when the top's views had been written, while
the top's sign-off run was still going. Every check passed except checks-ir,
which read the top's sign-off report before it existed and failed on the
missing file:

.. code-block:: none

   FAIL top: IR drop not available, no report .../build/signoff/vhm_top/report.json

Run again after the top's sign-off, it passed (top 1.10%, BANK 0.78%, RAY
0.44%; top and BANK add up to 1.87% against 3%). A whole run of ``make
signoff-own`` after the top's sign-off then passed every check. The figures:

.. code-block:: none

   FLAT vhm_top vhm_top.func slow: setup 22.6 ps, u_ray/u_diff.diff[22]$_DFF_P_/QN to u_ray/u_square.low_q[0][56]$_DFF_P_/D, 0 endpoints below 0
   FLAT vhm_top vhm_top.func fast: hold 7.4 ps, u_xbar.g_lane[2].g_bank[0].g_free.u_queue.g_slot[3].data_q[38]$_DFF_P_/QN to u_xbar.send_data_q[38]$_DFF_P_/D, 0 endpoints below 0
   ok   SS func clk spread 86.4 ps (late arrivals at 6436 top registers, 352.8 to 439.1, mean 393.1), limit 100
   ok   FF func clk spread 60.9 ps (early arrivals at 6436 top registers, 203.5 to 264.5, mean 226.3), limit 70
   ok   SS func hold buffers 2269 (clock tree cells 1544 apart), limit 3000

The blocks' registers lie within +18.5 ps of the top's mean on clk (limit 30)
and +33.2 ps on ring_clk (limit 60), and the blocks' clock pins read at most
19.2 ps of slew (limit 20, at SS). The scan shift simulation passed on every
chain of every level, and the levels, clocks and clock-slew checks passed.

Revision 2 was not built in this run. Its ECO phase had started on the
blocks when it was stopped to leave the machine to the own scripts, since it
could not have ended within the session (runs/revision2_eco.rst).
