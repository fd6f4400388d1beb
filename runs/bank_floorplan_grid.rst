BANK floorplan: power grid built twice
======================================

The first floorplan runs of vhm_bank never finished. The stage stopped
printing after the grid of the last macro and sat at full load on one core:

.. code-block:: text

   [INFO PDN-0001] Inserting grid: macros - g_bucket\[3\].u_bucket.u_macro
   [INFO PDN-0001] Inserting grid: core

After five minutes it was killed. The grid script (``flow/lib/grid.tcl``)
ended with ``pdngen``, and the stage engine's own power-grid step calls
``pdngen`` again right after sourcing it. We repeated both calls on the
tap-cell database in a session of our own. The first call built the core
grid, the nine macro grids and their vias in 275 ms. The second call never
returned (stopped by a 120 s time-out).

The grid script now only defines the grid (rails, straps, macro grids and
connections) and leaves the single ``pdngen`` to the stage. The grid is
unchanged: M1 and M2 rails, M5 and M6 straps at 5.4 um, M4 to M5 vias on
the macros' supply stripes, and supply pins on M6.

============================  ==================  ============
Run                           Before              After
============================  ==================  ============
grid step                     killed after 5 min  under 1 s
floorplan stage (4 threads)   never finished      about 1 min
============================  ==================  ============

The grid's static IR drop is not measured yet. It needs the routed block and
sign-off's power figures.
