BANK detailed placement: end caps in the hold-room strips
=========================================================

The first complete placement of vhm_bank stopped in detailed placement,
although legalization itself moved every cell:

.. code-block:: text

   Total Placement Failures:          0
   [WARNING DPL-0004] Placed in rows check failed (775).
   [ERROR DPL-0033] detailed placement checks failed.

All 775 cells named by the check were fixed end caps (``PHY_EDGE_ROW_*``),
each at the start or end of a row segment beside a macro's pin edge. That is
where the floorplan puts a 4 um strip at 50% density, so that the hold
buffers of the macro's inputs find room later. The strips are placement
blockages with a maximum density. The global placer honours the density,
but the detailed placer takes every blockage as hard and then finds the end
caps inside one off their rows. With the strips removed, ``check_placement``
on the failed database was clean.

The strips now serve global placement only. A hook before detailed
placement (``flow/lib/detail_place_step.tcl``) removes them, so the cells
stay where the global placer spread them. ``flow/check_placed.tcl`` no
longer counts the strips but measures how much of each strip the placed
cells cover.

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
cells out of their rows         775          0
detailed placement              failed       passed
densest hold-room strip         (none)       32%
==============================  ===========  ===========
