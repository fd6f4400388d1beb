RAY placement run
=================

RAY was synthesized, given scan flops, floorplanned and placed with ``make place-ray``, then
checked with ``make check-ray`` and ``signoff run signoff/vhm_ray.toml --early``. Timing is at the
slow corner (SS, 0.63 V, 100 C) with placement parasitics, 5% OCV, 40 ps setup and 8 ps hold
uncertainty, and ideal clocks.

.. image:: vhm_ray_place.png

The picture shows the point buffer (grey) in the south-west corner, registers coloured by module
and the unnamed logic in light grey. The ingress skid buffer and the buffer's read side sit
around the RAM, the geometry pipeline fills the middle and north, and the four lanes lie along
the east edge beside their pins.

Synthesis
---------

The first synthesis gave twice the cells that the plan estimated (22,000):

.. code-block:: none

   cells 45501 (area 6205.4 um2), flops 5164, clock gates 9, macros 1
   LVT 6107 (13.4%)
   RVT 31731 (69.7%)
   SLVT 7663 (16.8%)

Most of it is arithmetic (6,753 XNOR2 and 3,411 MAJ cells from the multipliers and the reciprocal
square root). At 54% the outline grew from 50 x 140 um to a core of 70.20 x 196.56 um (die
72.36 x 198.72 um), with the plan's aspect ratio of 2.8 kept. The top's west column takes this
height easily.

Power grid
----------

The first floorplan stopped in the grid step:

.. code-block:: none

   [ERROR PDN-0114] Width (0.0960 um) specified for layer M4 in not a valid width, must be 0.0240, 0.1200, 0.2160, 0.3120, 0.4080.

With 0.12 um M4 straps the second stopped again, on every row pair beside a strap:

.. code-block:: none

   [WARNING PDN-0178] Remaining channel (1.0800, 45.0810) - (71.2800, 46.4490) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M4 runs east-west like the rails, so an M4 strap lies over the via stacks that join the rails
beside it to the M5 straps. Centring each strap on a rail of its own net, narrowing it to
0.024 um and joining M2 to M4 directly all left the same channels. We therefore kept M4 for the
north and south sides of a core ring (M4 and M5, 0.12 um) and run the straps on M5 alone, 5.4 um
apart, across the RAM's M4 supply bars. Both nets then passed ``check_power_grid``. This departs
from the plan's M4 straps and is open for review.

Placement
---------

.. code-block:: none

   [INFO GPL-1001] Global placement finished at iteration 785
   [INFO GPL-1005] Routability final weighted congestion: 1.0677
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   Design area 6952 um^2 50% utilization.

   check_placed: utilization 50.4% (target 54.0%), hold room beside the RAM 26%, chains of
   1687, 1687, 1687 (clk) and 103 (ring_clk) flops, clean

The first placed run gave the points ports 575 ps outside RAY (the top's 500 ps and its port
buffer). The early sign-off run holds every RAY port to the partition budget of 750 ps in func,
so the points now take that budget too. The top has room for it, since its own path from the pin
to RAY is about 50 ps. With 175 ps less inside RAY for the points, the timing-driven placement
came out differently, and the worst path moved into the step multiplier:

.. code-block:: none

   -36.1  33  u_step.gain_a_q[18] -> u_step.part_b_q[0][28]
   -20.0  32  u_step.gain_a_q[18] -> u_step.part_b_q[0][26]
   -18.7  33  g_lane[3].u_lane.marker_q -> g_lane[1].u_lane.position_q[0][89]
   -16.4  33  g_lane[3].u_lane.marker_q -> g_lane[2].u_lane.position_q[0][20]

gain_a_q[18] drives a whole column of partial products through three buffers (155 ps) before the
tree starts, so a copy of the operand register per group of partial products would recover the
stage. The marker path runs from one lane's marker register through two buffers (fanout 9 and
19) and the lane's load select into a 30-bit adder to another lane's position register. The
select reaches the adder 430 ps into the cycle. Adding the step to both candidates and selecting
after the adder, or registering the select, would take it off the path. Neither path misses by
more than the 62 ps that the placement target allows.

======================  =========  =========  ========  =========  ==============  ===  ==========
Run                     Stage      WNS (ps)   TNS (ps)  Hold (ps)  Overflow        DRC  Area (um2)
======================  =========  =========  ========  =========  ==============  ===  ==========
M4 straps, 0.096 um     floorplan  (stopped in PDN-0114)
M4 straps, 0.12 um      floorplan  (stopped in PDN-0179)
points at 575 ps        placed     -14.5      -79.3     +12.7      0.099 (1.07)    0    6,250
points at 750 ps        placed     -36.1      -274.8    +12.7      0.100 (1.07)    0    6,248
======================  =========  =========  ========  =========  ==============  ===  ==========

The overflow is global placement's density overflow, with the routability estimate in
parentheses. DRC counts placement violations only, since nothing is routed, and the area is the
cell area without the RAM (47,091 instances with taps, 11% SLVT). Shift mode has no setup
violation and the same hold slack.

What failed or went unchecked
-----------------------------

* The flow's timing check fails on lane_data[87], [132] and [177], which have no timed path.
  They are the sign bits of lanes 1 to 3, which RAY ties low because only lane 0 carries the hit
  sample. The placement check passes.
* ``signoff --early`` on the final placement gives SIGNOFF PARTIAL with lock, placement (taps),
  constrained, exceptions and sdc passed. Its sdc check had failed on every port before the
  configuration had ``[[timing.port]]`` entries, and then on the points ports at 575 ps, which
  led to the change above.
* The routability estimate of 1.07 on M1 to M5 is a risk for detailed routing. Nothing here is
  routed, and the clocks are ideal.
