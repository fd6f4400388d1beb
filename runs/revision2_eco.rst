Revision 2 by ECO on the routed databases
=========================================

The ECO stage (``make gds-LEVEL-eco``, eco/) synthesizes revision 2, computes a
patch against the level's routed base database, proves it and routes the
level again. The specification allows 500 added cells a level. The first two
patches added 1,886 and then 1,745 cells at the BANK and 806 at RAY (runs
eco_bank_patch and eco_ray_patch in clean_rebuild.rst). This record covers the
third attempt at the patch's size and the routes and sign-off runs of
revision 2 that followed.

Why the patches were large
--------------------------

Two causes showed in the BANK's patch log. First, 537 register pairs that the
SAT sweep could not prove were taken as changed, and each one's next-state
cone was copied from the new netlist. The BANK's free, pending and touched
vectors (64 bits each) were among them. Random and biased simulation never
told them apart, because they differ only when the sequencer's state, a full
window and one block index meet. The solver found a counterexample for each
within 20 conflicts. Second, a changed control such as the probe's freeze,
which now also holds the pipeline while a window allocation waits, reaches
most of the probe's registers, and the new netlist rebuilds every one of their
next states around it.

Changes
-------

Three additions to eco/patch.py, described in the specification, section
Making the patch:

* Counterexamples of failed register proofs go into 1,024 reserved simulation
  patterns, so that matching sees the difference from then on.
* Rectification moves base gate pins to a net of the new netlist, chosen
  greedily by how many differing register inputs one move corrects without
  spoiling any.
* The copied gates are mapped again by ABC as one network for the fewest cells
  (deepsyn for 20 iterations, then amap at unit area).

=====  ===============  ==============================  ================
Level  Second attempt   Counterexamples and             With area
                        rectification                   mapping
=====  ===============  ==============================  ================
BANK   1,745            1,743 (763 pins changed)        1,408
RAY    806              558 (130 pins changed)          484
Top    none             13                              13
=====  ===============  ==============================  ================

Rectification found moves for the freeze (4 pins of one base net corrected 87
register inputs, another 4 pins 87 more) and for RAY's mask and step transfer
(34 and 40 inputs), but left most of the BANK's differences. The BANK's change
reaches the write ports of its four bucket SRAMs (206 pins), the probe stages,
the three 64-bit vectors and the sequencer's key, and the patch replaces far
more base logic than the about 330 cells by which a flat synthesis grows. A
fresh synthesis of revision 2 by the flow is 521 cells larger than the base at
the BANK and 876 at RAY. RAY's patch now adds fewer cells than that because it
keeps most of the base logic in place.

Runs
----

ROUTES_AND_SIGNOFF
