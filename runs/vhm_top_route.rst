Top clock tree, routing and GDS
===============================

vhm_top was taken from placement through the clock tree and global routing into detailed
routing with ``make gds-top``, against the BANK's routed views and views written from RAY's
clock-tree database (RAY was still routing). RAY's routed abstract came out equal to that one. From the tree on the
flow repairs the slow and the fast corner together, each corner with the blocks' own view of that
corner (``flow/vhm_top/layout.mk``).

.. image:: vhm_top_routed.png

The picture is of the globally routed database. RAY (west) and BANK0 to BANK3 are grey, and
the crossbar, hold buffers and merge fill the spine and the east channel.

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

Detailed routing ran on four threads on a loaded machine. Its first pass took 38 minutes and
left 10,415 markers:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 10415.

Detailed routing did not finish before the deadline of this round and was stopped in its second
pass (3,416 markers at 80%). No final database or GDS of the top exists yet, so the top's sign-off
was not run beyond an early run on the globally routed database:

.. code-block:: none

   PASS  placement, exceptions, constrained, sdc
   figures: timed_endpoints=27341 exceptions=8 excepted_endpoints=96 max_delays_ns=1.25
   SIGNOFF PARTIAL vhm_top (not signed off): 5 passed

=======================  ========  ========  =========  ========  ===  ==========
Stage                    WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
=======================  ========  ========  =========  ========  ===  ==========
placed                   0 (+236)  0         +15.9      0.100     0    3,512
tree, placed views       (stopped in DPL-0036)
tree, stock hold limit   (stopped in RSZ-0060, hold -86.2)
clock tree               +151.0    0         +6.3                      4,776
global route             +92.4     0         +5.8       0              4,776
detailed route           (stopped in the second pass, 3,416 markers)
=======================  ========  ========  =========  ========  ===  ==========

The slack of the tree and global route rows is the flow's own, with the flow SDC at both
corners.

What failed or went unchecked
-----------------------------

* Detailed routing, fill, GDS, the hand-off views and the whole sign-off run of the top are
  not done. Its levels check will fail until RAY's own run passes.
* Detailed routing took far longer than the 30 to 40 minutes expected for a top, on a machine
  shared with two sign-off runs. The 10,283 hold buffers in the 12 um spine are the likely
  cause, and a tree with less spread along the spine would remove most of them.
* Slack with extracted parasitics, port skew and clock slew at the top are unmeasured. The
  balance against RAY's routed view (65 ps late at the fast corner) is an estimate.
