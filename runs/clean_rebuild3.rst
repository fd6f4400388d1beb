Third clean rebuild, both revisions
===================================

``make signoff`` ran in a fresh clone with an empty build folder, started at
02:14 UTC at commit d50dbfa. While the base blocks' sign-off runs were going,
and before any revision 2 stage had begun, the clone was fast-forwarded to
20dc085 (the BANK's clock port spacing, runs/revision2_eco3.rst), then to
71e974a and 9a1571f (the BANK's revision 2 views and its record). Those
commits change only eco/, views/rev2/ and runs/, which no base stage reads, so
the base revision was built from the same inputs under either commit, and
each of make's later steps read the clone as it was at 9a1571f.

The run's first two steps (the base blocks side by side, then the base top
beside the blocks' revision 2) ran as ``make signoff`` runs them. To save
time, the top's revision 2 was then started by hand (``make gds-top-eco``,
05:55) while the base top's sign-off was still going, and the outer ``make
signoff`` was stopped so that it would not build the same stages a second time;
its remaining steps (``make signoff-own``, ``make signoff-top-eco`` and ``make
signoff-own-eco``) were run by a script, each as ``make signoff`` runs it.

The machine was shared with other runs the whole time (at most 16 threads of
flow stages on 15 cores, and the CI run from 04:48 to 05:48), so the times
below are longer than on an idle machine.

Stage times
-----------

Wall times from the stage files (``scripts/stage_times.py``), start 02:14
UTC. A level's first stage also counts the time that it waited for the levels
before it.

=============  ======  ======  ======  ==========  =========  =========
Stage (min)    BANK    RAY     Top     BANK rev2   RAY rev2   Top rev2
=============  ======  ======  ======  ==========  =========  =========
synthesis      0.8     2.8     74.8    74.6        76.6       220.9
floorplan to   4.6     15.1    16.0    none        none       none
global route
patch          none    none    none    5.4         5.7        0.7
detailed       21.0    42.4    64.4    28.1        48.5       71.5
route
ECO or repair  none    none    63.6    27.4        50.6       1.8
GDS, views     1.7     4.8     5.1     4.0         8.8        8.8
sign-off       9.0     8.8     40.2    11.6        11.4       23.9
=============  ======  ======  ======  ==========  =========  =========

The top's revision 2 synthesis waited for the base top's final database,
which it starts from, and for its manual start at 05:55.

The base blocks' sign-off runs ended 38 and 74 minutes after the start. The
base top's views were written at 05:58 (3 hours 44 minutes after the start),
and its sign-off run, which took 40 minutes beside the other runs (its
mutants alone 31), ended at 06:38.

Verdicts
--------

The clone has no lock to compare (the lock check is not applicable there; it
passes in the project's own checkout), so each level counts one check fewer
than in the release runs.

============  ==========================================================================
Level         Whole sign-off run
============  ==========================================================================
vhm_bank      SIGNOFF PASS, 29 passed, record matching (setup +180.4 ps, hold +9.4 ps)
vhm_ray       SIGNOFF PASS, 29 passed, record matching (setup +22.6 ps, hold +9.5 ps)
vhm_top       SIGNOFF PASS, 29 passed, record matching (setup +199.0 ps, hold +7.4 ps,
              213.3 mW, cell area 3,879.8 um2)
vhm_bank_eco  SIGNOFF OPEN, 29 passed (rebuilt and record included), only goals open
              (cells_added 1,955); setup +4.6 ps, hold +6.3 ps
vhm_ray_eco   SIGNOFF OPEN, 29 passed (rebuilt and record included), only goals open
              (cells_added 701); setup +25.6 ps, hold +6.6 ps
vhm_top_eco   SIGNOFF OPEN, 29 passed (record included), only levels open, through the
              blocks' open reports; setup +198.1 ps, hold +8.0 ps, 213.6 mW
============  ==========================================================================

Every figure equals the README's table. The final databases of the five
levels built before the top's revision 2 are byte for byte those of the
project's own build (the base levels of the second clean rebuild, eco10_bank
and eco9_ray). The top's revision 2 routed through the same detailed route
iterations as run eco9_top (10,942, 1,470, 1,160, 33, 6, 3, 3 and 0
violations) and its sign-off figures equal that run's record.

Own scripts
-----------

``make signoff-own`` on the base revision (06:39 to 06:55) and ``make
signoff-own-eco`` on revision 2 (07:43 to 07:59) passed every check: scan
shift on every chain, levels, clocks, clock figures, flat timing, IR split and
clock slew. On revision 2 the BANKs' clk pins now read 19.4 to 19.9 ps of slew
at SS against the specification's 20 (u_bank1 19.9, u_bank3 19.4), which the
eco9 views had taken to 20.3; the clock spread is 84.3 ps at SS and 59.1 ps at
FF against 100 and 70, the BANKs' clk registers sit -7.1 to +23.4 ps from the
top's mean against 30, and the flat check reads setup +4.6 ps (SS, inside
u_bank0) and hold +7.5 ps (FF) in function mode.

.. code-block:: none

   ok   SS func u_bank0/clk slew 19.7 ps, limit 20
   ok   SS func u_bank1/clk slew 19.9 ps, limit 20
   ok   SS func u_bank2/clk slew 19.7 ps, limit 20
   ok   SS func u_bank3/clk slew 19.4 ps, limit 20
   FLAT vhm_top vhm_top.func slow: setup 4.6 ps, u_bank0/u_sequencer.state_q[0]$_SDFF_PN0_/QN
     to u_bank0/g_bucket[3].u_bucket.u_macro/wmask_in[36], 0 endpoints below 0
   FLAT vhm_top vhm_top.func fast: hold 7.5 ps, u_bank1/u_input.g_entry[5].entry_q[1]$_DFF_P_/QN
     to u_bank1/u_probe.s2_next[13]$_DFFE_PN_/SI, 0 endpoints below 0

The whole run ended at 07:59, 5 hours 45 minutes after the start.

.. figure:: vhm_top_eco_routed.png

   The top's revision 2 of this run, routed (``make picture-top-eco``).


Repeat in the project's build folder
------------------------------------

After this run, RAY's and the top's revision 2 were built again in the project's own build
folder (``make gds-ray-eco views-ray-eco``, then ``make gds-top-eco``), from their base
databases and the committed ECO scripts, which did not change in between. Both final
databases are byte for byte this run's. RAY's LEF, Liberty, netlist and SDC are too; its GDS
and SPEF differ only in the time stamps that they carry.
