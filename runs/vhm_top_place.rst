Top placement run
=================

vhm_top was synthesized with RAY and the BANK as black boxes, given scan flops, floorplanned
around the blocks' abstracts and placed with ``make place-top``. RAY's abstract and Liberty come
from its placed database (``runs/vhm_ray_place.rst``) and the BANK's from the BANK's placed
database, each written by ``make views-top`` in one session per corner from an SDC without a
driving cell. Timing is at the slow corner with placement parasitics, 5% OCV, 40 ps setup and
8 ps hold uncertainty, and ideal clocks. Figures that rest on the blocks' views are estimates,
since the blocks are neither clocked nor routed yet.

.. image:: vhm_top_place.png

RAY (west column, mid-height) and BANK0 to BANK3 (north to south) are grey. The crossbar (violet)
fills the spine between RAY and the bank column, and the merge buffers (blue) line the east
channel beside the eviction pins of each BANK. BANK0 and BANK1 are mirrored (MX), so all four
input groups face the crossbar near mid-height.

Outline
-------

.. code-block:: none

   outline: RAY 72.36 x 198.72 um, BANK 87.48 x 87.48 um, core 187.92 x 400.68 um, die 0 0 190.080 402.840

The width is a 4 um gap for the points' port buffers, RAY, the 12 um spine, the BANK and the
12 um east channel. The height is four BANKs, three 10 um channels and 10 um at each end. The die
is 2.1 times as tall as it is wide.

Synthesis and placement
-----------------------

.. code-block:: none

   cells 14134 (area 3212.6 um2), flops 6560, clock gates 86, macros 5
   Design area 48502 um^2 64% utilization.
   [INFO GPL-1005] Routability final weighted congestion: 1.0629

   check_placed: utilization 64.4% (target 64.0%), chains of 2161, 2161, 2162 (clk) and 76
   (ring_clk) flops, grid rails on M1 M2, straps on M5 M6 M7, clean

The synthesized top has 14,134 cells against the plan's 10,000 (6,560 flops, of which the queues
hold 3,072 and the merge buffers 2,600), and 23,038 instances once placed, most of the difference
being taps in the empty rows of the west column.

The first placement left 48 unconstrained endpoints:

.. code-block:: none

   Warning: There are 48 unconstrained endpoints.
     u_xbar.g_lane[1].g_bank[0].u_queue.g_slot[0].data_q[42]$_DFF_P_/D

These are the queue registers of the sign bit of lanes 1 to 3. RAY ties those bits low, since
only lane 0 carries the hit sample, and its timing view has no arc for a tied output. The SDC now
states the constant at RAY's pins by case analysis. The 48 registers hold a constant and could
leave the crossbar's RTL.

The early sign-off run also showed that the shared crossing constraints took the blocks' views,
which are clocked by both clocks, for crossing ends. They removed hold checks between registers
of one clock, for example from RAY's lanes into the queues:

.. code-block:: none

   note: not proved here, and so in need of the project's proof or assertion: the multicycle
   paths, or false paths inside one clock, at constraints/crossings.sdc:58 ...
   figures: ... exceptions=9 excepted_endpoints=1872

Cells clocked by both clocks are now left out of the search. The excepted endpoints fell to 96,
which cover ring node 0's two crossings and the two reset synchronizers, and the note is gone.

==========================  ==========  =========  ========  =========  ========  ===  ==========
Run                         Stage       WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
==========================  ==========  =========  ========  =========  ========  ===  ==========
first placement             placed      0 (+291)   0         +17.6      0.100     0    3,511
tied bits, crossings fixed  placed      0 (+294)   0         +17.8      0.100     0    3,511
RAY points at 750 ps        placed      0 (+236)   0         +15.9      0.100     0    3,512
==========================  ==========  =========  ========  =========  ========  ===  ==========

The last row is the same top against RAY's final view and the BANK's latest placed database.
The worst setup slack is in parentheses. The worst paths are scan ports, and every functional
path, those through the blocks' views included, has more than 400 ps to spare. The worst hold
slack is from a scan input port. Overflow is global placement's density overflow, DRC counts
placement violations, and the area is the top's own cells. Shift mode has no setup violation and
the same hold slack.

What failed or went unchecked
-----------------------------

* ``signoff --early`` (with the BANK's views taken from this run's folder) passes lock,
  placement, constrained and exceptions, and fails sdc only for missing ``[[timing.port]]``
  entries: scan ports in func, the functional ports in shift, and the driver and load.
* The top and the blocks have ideal clocks. The tree's balance against the blocks' insertion
  delay, routing in the 10 to 12 um channels and IR drop are not checked yet.
