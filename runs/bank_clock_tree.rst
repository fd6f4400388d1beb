BANK clock tree and global route
================================

``make grt-bank`` builds the clock tree of vhm_bank on the placed database
and routes it globally. From the tree on, the flow reads the slow and the fast
corner together (``flow/lib/layout.mk``), with the macros' one view in both.
The tree's wires are estimated on M5 (19 ohm/um) rather than with the
platform's 51 ohm/um.

SRAM clock pins
---------------

The tree builder puts macro clock pins on a tree of their own and balances it
coarsely against the registers. A hook before the tree
(``flow/lib/clock_step.tcl``) takes the 17 SRAM clock pins off ``clk``, and
the hook after it (``flow/lib/clock_repair_step.tcl``) hangs each macro on
the register tree again. Every SRAM clock pin loads 25 fF, as much as 40 flop
clock pins, so a leaf buffer cannot take them. Each macro gets a BUFx12f of
its own beside its pins instead, fed from the net that feeds the nearest leaf
buffer. The walk stops at clock gates, so no SRAM joins a gated branch.

.. code-block:: text

   [INFO FLW-0910] clock tree: 17 SRAM clock pins taken off their nets
   [INFO FLW-0912] clock tree: g_pool\[0\].u_pool.u_macro wclk/rclk on macro_clock_buffer_4, beside leaf clkbuf_leaf_36_clk_regs 7.7 um away
   [INFO FLW-0912] clock tree: u_lru.u_links.u_macro clk on macro_clock_buffer_8, beside leaf clkbuf_leaf_15_clk_regs 10.4 um away

The hook then sets ``::clock_tree_built``, reads the flow SDC again, so that
port delays count from the tree's mean arrival, and repairs setup and hold at
both corners with a hold margin of 15 ps before detailed placement. The first
run of the hook stopped after the repair on its own report
(``STA-0562 report_worst_slack -corner is not a known keyword``). The summary
now reads each corner's worst path instead.

Results
-------

Figures from ``flow/lib/report_layout.tcl`` on the tree's database of the
final run (placement parasitics, both corners, sign-off's func and shift
SDC):

=====================================  ========================  ========================
Figure                                 slow                      fast
=====================================  ========================  ========================
func setup WNS, TNS                    +183.3 ps, 0              +305.5 ps, 0
func hold, worst                       +37.7 ps                  +13.5 ps
shift setup WNS, TNS                   +1,019.8 ps, 0            +1,131.5 ps, 0
clk insertion at 2,018 registers       245.7 ps (231 to 256)     151.1 ps (141 to 159)
ring_clk insertion at 200 registers    118.2 ps (116 to 128)     73.2 ps (71 to 82)
SRAM clock pins against the mean       +3.6 to +22.5 ps          +1.6 to +12.7 ps
=====================================  ========================  ========================

The worst func setup path is the ``bank_id`` strap into its ring_clk
register. Repair inserted 1,502 hold buffers after the tree (almost all on
scan inputs, since the flow SDC leaves scan_en free) and 103 more at global
route. Cell area rose from 1,643 um2 at placement (with taps) to 1,802 um2 (12,018 cells
without taps), and SLVT stayed at 14.2% of the cells. The first run, on the
RTL before its last fixes, gave figures within a few picoseconds of these
(1,743 hold buffers, +183.5 ps, +14.3 ps).

Global route had no overflow (M2 22%, M3 29%, M4 to M6 under 9%) and 95,260
um of wire. The flow's own report after its repair read WNS 0, TNS 0 and a
worst fast-corner hold of +15.0 ps. Its worst setup slack (+0.9 ps) is a
flow-mode path from scan_en into the SE pin of a ring_clk register, which
sign-off holds constant in both modes. Detailed routing was started on that.

=========================  ==============  ==============  ==============
Figure                     placement       clock tree      global route
=========================  ==============  ==============  ==============
setup WNS, TNS (flow SDC)  0, 0            0, 0            0, 0
worst hold                 +11.3 (ideal)   +13.5 (fast)    +15.0 (fast)
overflow                                                   0
cell area                  1,643 um2       1,802 um2       1,809 um2
=========================  ==============  ==============  ==============

Not judged here: slack with extracted parasitics, clock slew at the typical
corner and port register skew, which sign-off measures on the routed
database (``bank_route.rst``).
