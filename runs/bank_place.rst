BANK placed at 800 MHz
======================

vhm_bank runs from the RTL to detailed placement with ``make place-bank``.
Scan flops are swapped in before the floorplan, the four chains are stitched
by location after global placement, and timing is read at the slow corner
with ideal clocks, 5% OCV, 40 ps setup and 8 ps hold uncertainty.
``make place-bank ci-flow`` took 4 min 55 s on 4 threads from synthesis on,
and ``ci-flow`` alone stops after global placement.

.. image:: vhm_bank_placed.png
   :width: 600

Bucket ways (orange) stand on the west edge, the LRU RAM (violet) on the
north edge, and the pool pairs (green) face the update channel between them.
Flops are dark blue, other cells light blue and the clock gates red.

======================================  =====================  =====================
Figure                                  Synthesis              Placement
======================================  =====================  =====================
cells (without macros)                  10,495                 12,255 (taps, port
                                                               and repair buffers)
cell area                               1,585 um2              1,635 um2
flops, clock gates, macros              2,212, 12, 9           2,212, 12, 9
LVT, RVT, SLVT                          24%, 58%, 19%          40%, 48%, 12%
core                                    85.32 x 85.32 um       44.7% utilization
func setup WNS, TNS                                            0, 0 (worst +245 ps)
func hold, worst                                               +11.4 ps
shift setup WNS, TNS                                           0, 0 (worst +1,055 ps)
shift hold, worst                                              +11.4 ps
scan chains (clk, clk, clk, ring_clk)                          670, 671, 671, 200
======================================  =====================  =====================

The worst func paths at placement:

.. code-block:: text

      slack gates  path
      244.9    3  u_evict.packet_sent$_SDFF_PN0_/QN -> evict_tlast
      317.5    3  u_evict.tvalid$_SDFF_PN0_/QN -> evict_tvalid
      318.7   16  u_lru.tail[2]$_SDFF_PN0_/QN -> u_lru.tail_word_q[15]$_DFFE_PP_/D
      319.6   10  u_sequencer.state_q[0]$_SDFF_PN0_/QN -> g_bucket[1].u_bucket.u_macro/wdata_in[5]

No path misses, so nothing is asked of the RTL at this stage. The clocks are
still ideal. The tree, the SRAM clock pins on the register tree and the hold
buffers of the SRAM inputs (about 50 ps each) come with the clock-tree step.

``flow/check_placed.tcl`` passes on the placed and on the globally placed
database, and each of its eleven bad cases (``tests/cases/check_placed_*.tcl``)
fails with the finding it was written for. The timing report fails on each of
its three bad SDC files (``tests/cases/report_timing_*.sdc``).

The sign-off tool's early run on ``placed.odb`` passes lock, placement (taps),
constrained and exceptions in both modes. Its sdc check fails only because
the limits have no ``[[timing.port]]`` entry yet for the port budgets, the
driver (BUFx4_ASAP7_75t_L) and the load (4 fF) that the SDC states.

Not yet checked: global routing (no overflow figure), routing DRC, clock
tree, IR drop, and timing with extracted parasitics.
