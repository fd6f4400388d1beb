RAY clock tree, routing and GDS
===============================

RAY was built again from synthesis on the RTL with the step gain copied per axis and the lane's
load and step sums formed ahead of the select, then taken through the clock tree, global and
detailed routing, fill and GDS with ``make gds-ray views-ray``. From the tree on the flow repairs
the slow and the fast corner together (both with the point buffer's one view), with 15 ps of hold
margin, and reads the SDC again after the tree so that port delays count from its mean arrival.

.. image:: vhm_ray_routed.png

Synthesis and placement
-----------------------

.. code-block:: none

   cells 45431 (area 6227.9 um2), flops 5214, clock gates 9, macros 1
   Design area 6994 um^2 51% utilization.

The step module changed once more after this synthesis, in a comment only, so the stage keys
were brought up to date without a rerun.

The lane sign bits of lanes 1 to 3 (``lane_data[87]``, ``[132]`` and ``[177]``) stay as outputs
tied low, since every lane keeps the same update word. The crossbar no longer stores them.

Clock tree
----------

The point buffer's clock pin is taken off ``clk`` before the tree and hung on a BUFx12f beside
it after the tree, fed from the net of the nearest leaf buffer:

.. code-block:: none

   [INFO FLW-0910] clock tree: 1 SRAM clock pins taken off their nets
   [INFO CTS-0037] Total number of delay buffers: 13
   [INFO FLW-0912] clock tree: u_buffer.u_ram.u_macro clk on macro_clock_buffer_0, beside leaf clkbuf_leaf_58_clk_regs 11.8 um away

After the tree the hook reads the SDC again and repairs both corners (2,864 hold buffers, most
on scan inputs, since the flow SDC leaves scan_en free). Figures on the tree's database in the
functional mode, with placement parasitics:

=====================================  ======================  ======================
Figure                                 slow                    fast
=====================================  ======================  ======================
setup WNS, TNS                         +4.4 ps, 0              +249.3 ps, 0
worst hold                             +23.7 ps                +11.0 ps
clk insertion at 5,112 registers       323.5 ps (306 to 340)   173.4 ps (160 to 189)
ring_clk insertion at 103 registers    137.4 ps (136 to 139)   75.9 ps (75 to 77)
point buffer clock pin                 326.9 ps (+3.4)         178.9 ps (+5.5)
cells, area, SLVT                      47,950, 6,572 um2, 11.7%
=====================================  ======================  ======================

Routing
-------

Global route (M2 to M5) had no overflow, with M3 the busiest layer at 39% and M4 and M5 under
5%, since the M5 straps and the point buffer take most of them. The repair after it found 301
hold endpoints and added 314 buffers:

.. code-block:: none

   M2              338666         97297           28.73%             0 /  0 /  0
   M3              472755        183458           38.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 248591 um
   globalroute__timing__setup__ws 0.123124
   globalroute__timing__hold__ws 15.0022

Detailed routing took 41 minutes on four threads and 14 GB, and converged from 9,110 markers
after the first pass to none:

.. code-block:: none

   detailedroute__route__drc_errors__iter:0 9110
   detailedroute__route__drc_errors__iter:1 821
   detailedroute__route__drc_errors__iter:3 7
   [INFO DRT-0199]   Number of violations = 0.

======================  ================  ============  ===========  ========  ===  ==========
Stage                   WNS (ps)          TNS (ps)      Hold (ps)    Overflow  DRC  Area (um2)
======================  ================  ============  ===========  ========  ===  ==========
placed (old RTL)        -36.1             -274.8        +12.7        0.100          6,248
clock tree              +4.4              0             +11.0                       6,572
global route            +0.1              0             +15.0        0              6,660
final (flow report)     +22.6             0             +2.6         0        0    6,660
sign-off                +22.6             0             +9.5                  0    6,660
======================  ================  ============  ===========  ========  ===  ==========

The clock tree and global route rows are the flow's own figures with the flow SDC (function and
shift together at 1.25 ns), and the final row is the stock final report. Utilization is 53.4%
(51% cells alone) and 11.7% of the cells are SLVT.

The shared scan stitching named its output buffers after their nets (``scan_output_N``) when RAY
was placed, and sign-off's netlist reader stopped on them:

.. code-block:: none

   ERROR: Failed to detect width for identifier \scan_output_0!

The shared script names them ``scan_output_buffer_N`` since, but rebuilding RAY from the
floorplan would not have finished in time. The four instances were renamed in the routed
database, and the DEF, GDS and views were written again from it. Nothing else changed, and a
fresh ``make gds-ray`` rebuilds RAY with the new names.

Power grid
----------

RAY's grid departs from the plan, which gives M4 and M5 straps. M4 runs east-west like the M1
and M2 rails, so an M4 strap lies over the via stacks that join the rails beside it to the M5
straps, and pdngen stopped on every row pair beside a strap (PDN-0179, remaining channel on M2).
M4 therefore carries only the north and south sides of the core ring, and the straps are M5
alone, 0.12 um wide and 5.4 um apart, crossing the point buffer's M4 supply bars. The supply
pins are on M5 as planned.

What failed or went unchecked
-----------------------------

``signoff run signoff/vhm_ray.toml`` gives SIGNOFF FAIL with 25 checks passed, slack, clocks,
routing, drc, lvs, power and ir among them:

.. code-block:: none

   figures: setup_slack_ns=0.022559 hold_slack_ns=0.009481 clock_latency_ns=0.278
   clock_skew_ns=0.031 port_skew_ns=0.018 clock_slew_ps=26.4 power_mw=11.247
   SIGNOFF FAIL vhm_ray (not signed off): 25 passed; failed: structure, crossings, record

* structure: ``pts_tdata[60]`` to ``[63]`` are never read. The point beat carries x, y and z
  in bits 59 to 0, so these four bits are unused by design and need an ``[[allow]]`` entry
  (what = "unread_input") in the sign-off configuration.
* crossings: the two bundle transfers of RAY's ring node (STEP to clk, the counters to
  ring_clk) have no ``[[crossing]]`` entries yet, 44 crossings in all. Their req and ack
  signals are synchronizers, and each ``hold_q`` word is loaded into ``dst_data`` under the
  synchronized request, which is the qualified scheme.
* record: ``runs/signoff.csv`` has no row for vhm_ray yet.
* The timing of paths through the point buffer rests on its typical-only view (10% derate),
  and its power and IR figures on the planned 1.2 mW, so they are estimates.
* The drc check ran on 36 of 160 windows, as it does by default.
* Four mutants survived (``u_range.step_sq_q[5]``, the bundle transfer's ``!ack_q`` term and two
  on ``point_accepted``), within the check's limits.

Recorded sign-off run
---------------------

With the unread top bits of the point beat listed under [[allow]] and RAY's two ring bundles
listed as crossings, the same routed database gave a whole run that passes. It was run with
``--record``, which wrote RAY's figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 34 s
   PASS  crossings    5 of 5 items passed, 73 s
   PASS  slack        36 of 36 items passed, 94 s
   PASS  ir           2 of 2 items passed, 726 s
   SIGNOFF PASS vhm_ray: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================  ===================
Figure                         recorded run
=============================  ===================
setup WNS (func, SS)           +22.6 ps
hold, worst                    +9.5 ps
clk latency, skew              278 ps, 31 ps
router violations, DRC         0, 0 (36 of 160 windows)
placed cells, utilization      48,275, 53.4%
IR drop, worst rail            0.44%
power (workload)               11.2 mW
coverage, lines and branches   100%, 100%
mutants, all and control       28 of 30, 19 of 20
=============================  ===================

The DRC deck ran on 36 of the die's 160 windows, and 10,039 markers lie in rules that stock
blocks break too. Slack through the point buffer rests on its typical-only view.
