Top clock tree by design, and the blocks' views with their derates
===================================================================

The routed top of record (runs record "Top rebuilt with its ECO stage") clocked its registers
from 539 to 680 ps at SS, RAY's clock pin saw 148 ps of slew at TT, about 20 delay buffers stood
between the branch to RAY's pin and the crossbar queues, and the top held 10,283 hold buffers
after routing (11,717 after its ECO). The flat timing check missed hold by 1.3 ps at FF on three
crossbar-to-BANK2 paths that sign-off passed through the BANK's view. This record covers the
clock tree that replaced the stock one (flow/vhm_top/clock_step.tcl, clock_repair_step.tcl and
clock_trunk.tcl, flow/lib/scan_restitch.tcl), the views' derates (flow/lib/views_derate.tcl),
and the rebuild of every level that followed.

Where the hold buffers came from
--------------------------------

On the tree stage of the placed top, the stock tree with the blocks' pins taken off gave the
top's registers 346 to 460 ps at SS (5% to 95% in 377 to 425 ps). Its hold repair then placed
about 7,000 buffers, and of the 1,188 endpoints within 10 ps of hold at SS all but 4 were scan
inputs, on hops between top flops. A hop between two flops on one leaf passed at FF with the
flow's 10 ps margin (5,564 such hops, worst +14.7 ps); a hop between leaves of distant branches
lost 8 to 17 ps to the derates on the part of the two clock paths that is not shared.

.. code-block:: none

   paths 1188
   623 top->top SI -20..0
   307 top->top SI 0..10
   254 top->top SI <-20
   4 top->top D <-20

A first design with our own trunk, region taps and the tree builder only below the taps and
the clock gates (``-clk_nets``) gave the top's registers 270 to 519 ps before balance: the trunk
nets carried up to 160 ps of slew at the taps, and each gate's branch sat two levels of BUFx24
below its tap. Balancing it took 3 to 9 delay buffers a tap. It was dropped.

The tree as built
-----------------

The tree builder balances the top's own registers and gates from a root buffer at each clock
port. Each block pin hangs on that tree behind a buffer beside the pin, from the tree net whose
arrival gives the top's mean less the block's view insertion, and a branch that misses by more
than a delay buffer is built again from the net its measured delay calls for. Leaves more than
20 ps early take up to three delay buffers. ring_clk's far BANKs sit 220 um from the port, so
the top's ring registers are delayed to the blocks' mean. Each top chain is then stitched again
leaf by leaf down the tree, and hops longer than 50 um get a buffer beside the flop they feed.

Figures at the tree stage on the same placement (flow estimate):

=============================  ===========  ============  ============  ============
Tree                           Top, SS      Blocks, clk   Hold          Setup, SS
                               (ps)         (ps, SS)      endpoints /   (ps)
                                                          buffers
=============================  ===========  ============  ============  ============
stock, blocks off the tree     346 to 460   not hung      not run       not run
branches by depth              348 to 462   -8 to +27     4,364 / 6,984 +105.5
and leaf balance               365 to 455   -2 to +18     4,936 / 7,151 +133.8
and restitch along the tree    365 to 455   -2 to +18     846 / 852     +134.0
and supplies, hop buffers      365 to 455   -2 to +18     1,945 / 1,319 +133.4
=============================  ===========  ============  ============  ============

The last row's rise in hold buffers came with connecting the new clock buffers to the supplies
(1,946 / 1,320 with the hop buffers left out), and it was not traced further.

A trial route of the tree without the restitch (old views, 8 threads, 72 minutes to the final
report) read -711.8 ps of setup at global route and -460.4 ps after detailed route, on a merge
buffer output that also drove a 110 um scan hop: 64 fF and 846 ps of slew at the flop. Before,
a hold buffer had isolated that hop. The hop buffers cover it.

.. code-block:: none

   2   64.32  845.98  216.53  762.78 ^ u_merge.g_bank[3].u_buffer.g_slot[1].data_q[22]$_DFF_P_/QN

The blocks' views
-----------------

The flat check's miss was 10.9 ps of hold that the BANK's view read better than the flat
netlist on ``u_xbar.upd_data[139]`` into ``u_bank2``. Measured candidates at FF: the block's
missing derate 10.4 ps (a flat run with BANK2's derates set to 1), clock and data slew at the
pin 0.1 ps net (4.1 ps from the clock slew alone, cancelled by the data slew), boundary
parasitics 0.3 ps; the views' clock-tree arcs are not used by the checks. write_timing_model
leaves out every derate, so views_derate.tcl times the check arcs again with the block's
derates and writes them over the model's, and scales the clock-to-output tables by the derated
ratio of the late path (slow view) or the early path (fast view). Nominal arcs timed again
match the model's within 0.008 ps. The views are also written at a clock slew of 20 ps, the
limit that the top's clock figures hold at the block pins. A trial view of this kind read
-0.69 ps at FF on that path, against -1.30 ps flat. The BANK's own sign-off keeps 9.4 ps of hold
at its input registers at FF, 21.8 ps at TT and 38.3 ps at SS, above that error.

The rebuild
-----------

BANK and RAY were rebuilt from synthesis with the committed flow (their stage keys matched the
committed files; the views' new scripts are inputs of the views only). Stage times on 4 threads
each, side by side: BANK 24 minutes (detailed route 17), RAY 53 minutes (detailed route 36),
and 58 minutes for both with their views. Each whole sign-off run gave SIGNOFF PASS with the
record check matching runs/signoff.csv (BANK 28 checks in 8 minutes, RAY 28 in 7).

The top was then rebuilt from synthesis with the new views (top4). Its routed database passed
its final report at +227.3 ps of setup, but sign-off found no or partial parasitics on 184 nets:

.. code-block:: none

   fail SS: 184 of 19000 loaded nets have no or partial parasitics (unrouted or open?): clk_root,
     ring_clk_root, clkbuf_leaf_26_clk_regs_delay_0, ...

Every one of them was a net named after its buffer. SPEF maps instance and net names in one
table, and the net's entry (for example ``*16150 clk_root``) stood twice. The nets now end in
``_net``. The long-hop buffer had stood beside the flop that the hop feeds, which left the long
wire on the launching flop's output (369 ps of slew at ``scan_hop_buffer_22/A``); it now stands
beside the launching flop, as a BUFx4f. The top was built again from its clock tree (top5, 46
minutes from the tree to the final report on 8 threads).

On top5, routed with no marker and before its ECO, sign-off's parasitics, slack and clocks pass
and electrical fails on 8 pins:

.. code-block:: none

   PASS  parasitics   3 of 3 items passed
   PASS  slack        30 of 30 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 8 pins over; worst u_xbar.g_lane[0].g_bank[2].g_hit.u_queue.g_slot[0].u_gate.u_icg/ENA 0.3653 ns
   PASS  clocks       16 of 16 items passed
   figures: period_ns=1.25 setup_slack_ns=0.20087 hold_slack_ns=0.001012

=================================  ===================  =====================
Figure                             Top of record        top5, routed, no ECO
=================================  ===================  =====================
Setup, SS                          +34.2 ps             +200.9 ps
Hold, worst corner                 +3.2 ps (after ECO)  +1.0 ps
Top registers, SS                  572.6 to 703.7 ps    344.6 to 449.3 ps
Top registers, FF                  313.5 to 407.3 ps    192.9 to 271.1 ps
Blocks against the top, clk        -67.9 to +8.2 ps     -12.0 to +14.7 ps
Blocks against the top, ring_clk   +14.4 to +45.7 ps    -0.0 to +40.1 ps
Block clock pin slew               up to 151.5 ps       up to 19.4 ps
Hold buffers                       11,717               2,824
Flat check, hold at FF             -1.3 ps              +1.0 ps
=================================  ===================  =====================

The clock figures check passes every figure but the spread of the top's registers, 104.7 ps at
SS and 78.2 ps at FF against the specification's 100 and 70; that stands in signoff/pending.
The flat check passes in both modes at both corners (setup +22.6 ps at SS inside RAY, hold +1.0
ps at FF on a merge scan hop, as sign-off reads it). Both were run on top5's routed database with
its own sign-off parasitics and the blocks' from their rebuild.

The ECO stage on top5 (``make eco-top``, 43 minutes on 8 threads) changed 29 cells in its
routed round (slew and 23 hold buffers), routed every wire again to 0 markers, and its swap
round found nothing to swap:

.. code-block:: none

   eco: 29 cells new, moved or resized, on 56 nets
   eco: every wire routed again (19137 more nets)
   swap: hold shortfall 0.0 ps, setup floor 20.0 ps, 0 slew and capacitance violations
   eco after swaps, as routed
     worst setup slack slow 227.9 ps
     worst hold slack fast 8.5 ps

The final top holds 2,847 hold buffers. Its GDS and views were written (5 minutes).

The whole sign-off run on the ECO result, with --record, gave
``SIGNOFF PASS vhm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
(setup +200.3 ps, hold +9.4 ps, power 213.2 mW, cell area 3,911.5 um2, DRC in 30 minutes).

Not done in this record: the clock figures and flat checks again on the ECO result, and the
remaining own checks (scan shift, four-state, levels, IR split) on the rebuilt top.
Picture: runs/vhm_top_rebuilt_routed.png.
