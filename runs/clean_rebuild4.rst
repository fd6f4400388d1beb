Fourth clean rebuild, both revisions
====================================

``make signoff`` ran in a fresh clone with an empty build folder, started at
19:13 UTC at commit 99bdc74 and left alone to its end. That commit lets the
top's revision 2 start as soon as the base top's final database and the
blocks' revision 2 views exist, in the same parallel step as the base top, and
runs the own scripts on the base revision beside the top's revision 2
sign-off. The third clean rebuild had needed a script for those steps. Every
stage input is that of the eco11 runs (runs/revision2_eco4.rst), and the
commits from 99bdc74 to release 1.0 change only documents, the formal proofs
and ``make help``, which no stage reads.

The CI run of commit ab97f42 (25 of 25 passed in about 43 minutes) overlapped
this run from 21:00 to 21:43. Apart from it the machine ran only this build.

Stage times
-----------

Wall times from the stage files (``scripts/stage_times.py``), start 19:13
UTC. A level's first stage also counts the time that it waited for the levels
before it.

=============  ======  ======  ======  ==========  =========  =========
Stage (min)    BANK    RAY     Top     BANK rev2   RAY rev2   Top rev2
=============  ======  ======  ======  ==========  =========  =========
synthesis      0.6     2.1     62.1    61.9        63.4       145.3
floorplan to   4.3     11.5    8.3     none        none       none
global route
patch          none    none    none    3.4         5.4        16.0
detailed       17.3    38.3    46.2    17.4        32.6       56.5
route
ECO or repair  none    none    44.2    20.2        39.5       3.4
GDS, views     1.9     3.6     4.4     1.6         4.0        5.6
sign-off       11.0    5.7     23.1    10.2        8.6        16.8
=============  ======  ======  ======  ==========  =========  =========

The revision 2 synthesis of each level waits for the first step (the base
blocks and their sign-off runs, 61 minutes), and the top's revision 2 patch
for the base top's final database. The base blocks' sign-off runs ended 35 and
61 minutes after the start, the base top's views were written at 21:58 (2 hours
45 minutes after the start, against 3 hours 44 in the third clean rebuild) and
its sign-off run ended at 22:21.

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
vhm_ray_eco   SIGNOFF PASS, 30 passed (rebuilt and record included), cells_added 486,
              moved 0.014%; setup +24.4 ps, hold +5.2 ps
vhm_top_eco   SIGNOFF OPEN, 29 passed (record included), only levels open, through the
              BANK's open report; cells_added 16, moved 0; setup +199.1 ps, hold +3.5 ps,
              213.6 mW
============  ==========================================================================

Every figure equals the README's table. The final databases of all six levels
are byte for byte those of the project's own build (the base levels of the
second clean rebuild and runs eco10_bank, eco11_ray and eco11_top). The top's
revision 2 routed through the same detailed route iterations as run eco9_top
(10,942, 1,470, 1,160, 33, 6, 3, 3 and 0 violations).

``make signoff`` ended with an error, as it must while a level is not signed
off. Its second step reported ``failed:
signoff-top/signoff-bank-eco/signoff-ray-eco/gds-top-eco/views-top-eco``, and
the only target of that step that failed was signoff-bank-eco, on the cell
count:

.. code-block:: none

   revision 2 of vhm_bank: the patch adds 1743 cells, over the limit of 500
   make[1]: *** [eco/eco.mk:163: signoff-bank-eco] Error 1

Own scripts
-----------

``make signoff-own`` on the base revision (beside the top's revision 2
sign-off run) and ``make signoff-own-eco`` on revision 2 (23:16 to 23:27)
passed every check: scan shift on every chain, levels, clocks, clock figures,
flat timing, IR split and clock slew. On revision 2 the BANKs' clk pins read
19.4 to 19.9 ps of slew at SS against the specification's 20, and the clock
spread is 84.3 ps at SS and 59.1 ps at FF against 100 and 70.

.. code-block:: none

   ok   SS func u_bank1/clk slew 19.9 ps, limit 20
   ok   SS func clk spread 84.3 ps (late arrivals at 6436 top registers, 352.9 to 437.2, mean 392.9), limit 100
   ok   FF func clk spread 59.1 ps (early arrivals at 6436 top registers, 203.7 to 262.8, mean 226.2), limit 70

The whole run ended at 23:27, 4 hours 15 minutes after the start (5 hours 45
minutes in the third clean rebuild, with a script for the last steps and a
busier machine).

Release runs on revision 2
--------------------------

``signoff run --release`` was run in the project's checkout on the BANK's and
the top's revision 2 (the eco11 databases, which this run reproduced), so that
release 1.0 lists exactly what stays open there. Each fails only on its open
item:

.. code-block:: none

   SIGNOFF FAIL vhm_bank_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults
   SIGNOFF FAIL vhm_top_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
           fail vhm_bank: build/signoff/vhm_bank_eco/report.json says OPEN [open: listed at the block's level]

Hand-off
--------

``make handoff`` and then ``make handoff-eco`` ran in the clone after the run
(23:32 to 23:40) and wrote 57 files for each revision, with each level's
verdict from its sign-off run (SIGNOFF OPEN for revision 2 of the BANK and of
the top) and a manifest of their SHA-256 sums.

.. code-block:: none

   handoff base: 57 files in /var/cache/grasse-vhm/clean11/src/build/handoff/base
   handoff rev2: 57 files in /var/cache/grasse-vhm/clean11/src/build/handoff/rev2
   SIGNOFF OPEN vhm_top_eco (signoff 1.6d)
   4 n/a, 1 open, 29 pass

.. figure:: vhm_top_eco_routed.png

   The top's revision 2, routed, from the project's build, whose final
   database this run reproduced (``make picture-top-eco``).

