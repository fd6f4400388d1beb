Revision 2 again with renamed registers, and the release runs
==============================================================

Two faults of the first revision 2 runs (runs/revision2_eco.rst) were fixed,
every level's revision 2 was built again from its base database, and the base
revision was run through ``signoff run --release`` at every level.

Release runs of the base revision
---------------------------------

``signoff run signoff/NAME.toml --release --out build/signoff/NAME_release``
on the base databases of the second clean rebuild, one level after the other
(the base levels' inputs are the same under commits 466ea8b to 348e339, at
which they started):

.. code-block:: none

   SIGNOFF PASS vhm_bank: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS vhm_ray: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS vhm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each matched its record (record 18 of 18). The configurations list no
``[[fault]]``, so --release ran the same checks as a whole run, with nothing
allowed open.

RAY's rtl check
---------------

The first revision 2 of RAY failed sign-off's rtl check with 17 registers
differing from the revision 2 RTL, while its netlist was proved equal to the
revision 2 synthesis, which itself passed the rtl check. The patch had kept
the base names of 11 base registers that carry registers of other names in
the revision 2 synthesis: nine of lane 0's credit counters, which the base
synthesis named as one 12-bit vector (``count_q[0][3]`` to ``[11]``) and the
revision 2 synthesis as four 3-bit ones (``count_q[1][0]`` to
``count_q[3][2]``), and two marker fields that the base synthesis had merged
under lane 2's name and the revision 2 synthesis under lane 0's. A copy of
the first database with those 11 registers renamed passed the rtl check (6
of 6 in 85 s, ``--only rtl``).

The patch (eco/patch.py) now renames each such register to the new netlist's
name, through temporary names, and lists it as ``renamed`` in the change list;
eco/frozen_except.py excepts it from the frozen clock tree under both names.
The first run with the renames applied them with the edits, and the route
stage, which tells new cells from base ones by name, placed the 11 renamed
registers beside their clock leaf as if they were new. That run was stopped;
the renames now wait until the level is routed.

Sign-off counts a renamed register as added, so RAY's count rose by 11.

The top's clock pins
--------------------

The first revision 2 of the top routed every wire again, its clock nets too,
and the BANKs' clk pins read 20.1 to 20.3 ps of slew at SS against the
specification's 20 (base 19.2). The top's ECO route now keeps the wires of
every clock net that its edits did not change (VHM_ECO_KEEP_CLOCK_WIRES,
eco_route_all in eco/lib.tcl); the blocks still route theirs again, since
their new registers join existing leaves and hundreds of new cells sit under
the leaf wires.

Runs
----

BANK and RAY ran side by side on 4 threads each (``make gds-LEVEL-eco
views-LEVEL-eco``), the top on 8 after them (``make gds-top-eco``).

The BANK's patch has no renamed register, and its run repeated the first one's
figures: 1,743 cells from the patch, 192 from the repair on estimates, 20 from
the routed repair, 0 markers; its sign-off matched the first run's record (19
of 19 figures).

RAY's patch was the first run's, with the 11 renames: 558 cells, 121 from the
repair on estimates, 11 from the routed repair, 0 markers, setup +25.6 ps in
function mode at SS and hold +6.6 ps at FF, as before. A sign-off run ahead of
the committed views (``signoff run signoff/vhm_ray_eco.toml``, 27 passed)
passed rtl, equiv (5,314 registers), bench, gatesim and slack; it failed only
frozen, on the 22 names of the renamed registers (the except list was then
written again), and rebuilt, for want of committed revision 2 views.

The blocks' revision 2 views were then committed (``make
handoff-commit-views-eco``, views/rev2/), RAY's frozen exceptions written
again with its renamed registers, and both blocks signed off with
``--record``:

.. code-block:: none

   SIGNOFF OPEN vhm_bank_eco (not signed off): 29 passed; open: goals
   SIGNOFF OPEN vhm_ray_eco (not signed off): 29 passed; open: goals
     fail cells_added: 701 (at most 500)

Both pass rtl, equiv, frozen and rebuilt. RAY's cell count is 11 higher than
in the first run, since sign-off counts each renamed register as removed
under its base name and added under its new one.

The top (``make gds-top-eco``, 8 threads) took the same patch of 13 cells, 3
from the repair on estimates, and routed every wire again but those of its
1,207 untouched clock nets: 0 markers after the detailed route (7,992,
1,237 and then single figures in the first passes), in about 50 minutes on a
busy machine. The repair on the routed level changed nothing. Its sign-off:

.. code-block:: none

   PASS  frozen       3 of 3 items passed
   PASS  goals        4 of 4 items passed           cells_added 16, cells_moved 0
   OPEN  levels       vhm_ray ... says OPEN, vhm_bank ... says OPEN
   SIGNOFF OPEN vhm_top_eco (not signed off): 29 passed; open: levels

Setup is +198.1 ps at SS and hold +8.0 ps at FF, against +198.0 and +1.4 ps
when the top's clock nets were routed again.

The block clock pins
--------------------

``make signoff-own-eco`` on these databases still read 20.1 to 20.3 ps of
slew at the clk pins of u_bank0 to u_bank2 at SS (19.8 at u_bank3), the same
as before: the top's own clock wires were not the cause. The BANK's revision
2 Liberty view gives its clk pin 12.75 fF against the base's 11.84 fF, and
sign-off's SS parasitics give the BANK's clk net 8.22 fF against 7.31: the
BANK's ECO had routed the net from its clk port to the root buffer again, on
a longer path. The blocks' ECO route now keeps the wires of every untouched
clock net that reaches a port (VHM_ECO_KEEP_CLOCK_WIRES = ports); the top
keeps all its untouched clock nets (all). The blocks were started again with
that change (run eco9b).

It did not help. RAY was stopped during its route. The BANK (eco9b_bank) kept
the wires of its 2 clock port nets and routed to 0 markers, with setup +5.8 ps
in function mode at SS and hold +5.7 ps at FF in its repair stage's check, but
its view gave the clk pin 12.84 fF, more than with every wire routed again.
The SPEF of its view holds the reason: the clk net's coupling capacitance to
other nets is 2.8 fF, against 1.3 fF in the base (2.6 fF in eco9), while its
ground capacitance fell from 6.0 to 5.5 fF; the signal wires that the ECO
routes again run closer beside the kept clock wire. The blocks were set back
to routing every wire again, which rebuilds the eco9 databases; the option
stays in eco_route_all. The miss stays in signoff/pending with both attempts.
The database of the top's eco9 run was built with the text of eco/lib.tcl
before this change, whose code for the top is the same; its route key
differs, so the next make builds the top's revision 2 again.

The rest of ``make signoff-own-eco`` on the eco9 databases passed: the
four-state checks, scan shift through every chain of every level (the top's
24 chains, 0 failed shifts), levels, the blocks' clocks, flat timing
(function mode: setup +6.2 ps inside u_bank2 at SS, hold +8.0 ps at FF on
scan_in[3]; shift mode: hold +22.3 ps at SS and +8.0 ps at FF), the IR split
(top 1.09%, BANK 0.78%, together 1.87% against 3%), clock slew, the patch's
check on its bad input and the revision 2 bench runs. The top's spread (84.3
ps at SS, 59.1 at FF) and hold buffers (2,272 against 3,000) pass.

.. image:: vhm_top_eco_routed.png

With the blocks set back to routing every wire again, the BANK was built once
more (run eco9c_bank, 4 threads): its LEF, its three Liberty views and its
SDC came out byte for byte as the committed views/rev2/vhm_bank copies made
from run eco9, so the committed state rebuilds the signed-off BANK. RAY's
rebuild had not finished when this record was written.
