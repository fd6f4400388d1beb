Revision 2: the BANK's clock port nets routed with wide spacing
===============================================================

Revision 2 of the top missed the specification's clock slew limit of 20 ps at
the BANKs' clk pins (20.1 to 20.3 ps at SS, runs eco9_top_signoff and
``make signoff-own-eco``), since the BANK's revision 2 view gave its clk pin
12.75 fF against the base's 11.84. Two attempts had not moved it (the top
keeping its own clock wires; the BANK keeping its clock port nets' wires,
run eco9b_bank, 12.84 fF). This is the third.

Cause
-----

Read from the two databases' DEF and from their views' SPEF at SS. The BANK's
clk port net runs from its pin on the west edge to the tree's two root buffers
(``delaybuf_3_clk`` and ``clkbuf_0_clk``): 56 um, 25 of them on M5 and the
rest on M4, with the tree's non-default rule (double spacing). Its route
is the same in both revisions, segment for segment; its neighbours are not.
In revision 2 the 18 um M5 segment at x = 26.46 um has signal wires on the
nearest tracks that double spacing allows (96 nm centre to centre) on both
sides over most of its length: ``eco_net1582`` (0.30 fF), ``net1453`` (0.36
fF) and ``_00568_``, all routed again by the ECO. The net's coupling rose from
1.30 to 2.62 fF, its ground part fell from 6.01 to 5.60 fF, and its total rose
from 7.31 to 8.22 fF.

Change
------

``eco_port_clock_spacing`` (eco/lib.tcl) gives the clock nets that reach a
level's ports a rule of their own before the ECO's detailed route: six times
the layers' spacing on M5 and M6, and the tree's double spacing below and
above, with the layers' own widths. M4 keeps double spacing because the
ports' pins stand two M4 tracks apart at the edge. It is set for the BANK only
(``ECO_ROUTE_OPTIONS_bank`` in eco/eco.mk), since only the BANK's clk pins
missed; the options of each level are part of its route key.

A first run with the wide spacing on every layer up to Pad grew the detailed
router past 18 GB, and the machine stopped it; with M5 and M6 only it ran at
about 6 GB.

Result
------

Run eco10_bank (commit 20dc085, the BANK's revision 2 built again from its
base database at 4 threads): the same patch (1,743 cells), 192 cells from the
route stage's repair and 20 from the repair on the routed level, which also
resized one cell; 1,955 cells added by sign-off's count, 0 base cells moved,
9,525 nets routed again, 0 markers after both routes. The clk net now couples 1.72 fF at SS
(total 7.88 fF), and the view's clk pin reads 12.41 fF.

.. code-block:: none

   eco after the repair, extracted
     worst setup slack slow 4.6 ps
     worst hold slack slow 37.2 ps
     worst setup slack fast 200.6 ps
     worst hold slack fast 6.3 ps

Run eco10_bank_signoff (``signoff run signoff/vhm_bank_eco.toml --record``,
after its views were committed under views/rev2/vhm_bank):

.. code-block:: none

   SIGNOFF OPEN vhm_bank_eco (not signed off): 29 passed; open: goals;
     not applicable: antenna, levels, faults, record

setup +4.6 ps at SS (eco9: +6.2), hold +6.3 ps at FF (eco9: +9.0), only the
cell count open as before. The run before the views were committed failed only
the rebuilt check, against the eco9 views.

The top's clock figures on the new view, before the top was built again:
``make checks-clock-figures`` on the eco9 top's database and parasitics, with
the new BANK views in its Liberty list, read 19.4 to 19.9 ps at the BANKs' clk
pins at SS (eco9: 19.8 to 20.3), 14.2 to 14.7 at TT and 11.6 to 12.1 at FF,
and passed in both modes at every corner. With copies of the eco9 view whose
clk pin was set to 12.4, 12.1 and 11.84 fF the same check read at most 19.9,
19.5 and 19.2 ps, so the limit of 20 ps holds up to about 12.45 fF.

.. image:: vhm_bank_eco_routed.png
   :alt: vhm_bank revision 2 of run eco10_bank, routed

The top built on the new view
-----------------------------

In the third clean rebuild (runs/clean_rebuild3.rst) the top's revision 2 was
built on the BANK's new views and RAY's eco9 views: SIGNOFF OPEN with 29
checks passing, open only through the blocks' reports (setup +198.1 ps at SS,
hold +8.0 ps at FF, as run eco9_top_signoff), and ``make signoff-own-eco``
passed every own script. The BANKs' clk pins read 19.7, 19.9, 19.7 and 19.4
ps of slew at SS, so the specification's limit of 20 ps is met with 0.1 ps to
spare at u_bank1, and the item has left signoff/pending.
