Revision 2: a BANK revision shaped for the ECO (trial)
======================================================

The BANK's revision 2 adds 1,955 cells against the specification's 500 (run
eco11_bank_signoff, four attempts). This fifth attempt, trial eco12_bank,
asked how far the patch falls when both the RTL of revision 2 and the patch's
matching are shaped for an ECO. It ran only the synthesis of revision 2 and
eco/patch.py, which report the cells that the patch would add. Nothing was
placed, routed or signed off in the project's build (one cut was routed in a
scratch copy, below), and the trial's RTL and its copy of the patch script
were not kept, so the figures below stand only as this record. The
revision 2 bench ran once on the third cut of the trial RTL (below): 18 of its
19 runs passed, and +test=rev2_window_stamp failed, as it must, since that cut
drops the exact stamp that the run checks (a window victim updated in frame 44
left with stamp 42). No mutant or coverage ran on it. Besides the patch stage,
one cut was routed in a scratch build and checked in part by sign-off (section
Routed trial).

Cause
-----

In eco11_bank the patch gives 516 base registers a new next state and copies
their cones. Three things inflate that number.

- When a proving round has found its 128 counterexamples, eco/patch.py takes
  every register whose match is still unproved as changed, without asking the
  solver again in the next round. On the BANK most of those registers are in
  fact unchanged. With the rule removed (each such register waits for the next
  round) the committed revision 2 needs 1,469 cells instead of 1,743. At RAY
  the same change gives an identical edit script.
- Synthesis recodes the LRU engine's state as one-hot (14 flops). A compare of
  the next states over every code of those flops finds differences in codes
  that the engine never reaches (all flops 0, say), so the touched, pending and
  free vectors look changed although their logic is not.
- The specified revision 2 itself reaches the vectors. The window eviction's
  claim marks the victim touched and clears its pending bit through the
  vectors' decoders, which gives every one of the 128 bits a new index (about
  730 of the patch's gates, design review finding DR-17 included).

Trial
-----

The trial RTL (its third cut) kept the victim choice, the packet and the allocation in place,
and changed how the sequencer and the LRU engine serve a full window:

- the claim of a window eviction changes neither vector. The update's own hit
  after the release marks the block touched, as for any first touch;
- the window eviction starts only while the LRU engine is idle, and reads the
  victim's LRU word in its first cycle, so that its move ends at cycle 7 and
  the frame marker's wait on pending moves can stay as in revision 1;
- every header keeps revision 1's stamp rule, so the 64-to-1 select of the
  touched vector goes;
- the sequencer serves a window eviction after an allocation from the free
  list or the tail, a flush or an idle eviction that is due in the same cycle;
- the allocated way stays a choice among constants, so that synthesis keeps
  the sequencer's one-hot copy of it.

The patch script of the trial also compared the LRU state only on its valid
one-hot codes, mapped the three registers that synthesis had merged under
their other names (u_sequencer.block_q, bucket_q and op_alloc_q for
u_lru.op_block_q, op_bucket_q and op_link_q), let a base net take its value
ORed or ANDed with one new net, and kept a few control nets of revision 2 by
name so that the matching could find them.

Result
------

The trial RTL came in three cuts. The first left the vectors alone, dropped
the exact stamps and served the window eviction last. The second also kept the
frame marker's wait as in revision 1. The third, described above, also waited
for an idle LRU engine and read the victim's word at once, and chose the way
among constants.

=====================================  ===============  ==========================
Trial                                  Registers with   Cells the patch adds
                                       a new next       (gates, inverters,
                                       state            registers)
=====================================  ===============  ==========================
Committed revision 2, committed        516              1,743 (1,535, 168, 40)
patch script (eco11_bank)
Committed revision 2, unproved         243              1,469 (1,340, 89, 40)
rule removed
First cut, committed patch script      517              1,548 (1,345, 152, 51)
Second cut, unproved rule removed      204              907 (809, 68, 30)
Second cut, also one-hot codes         200              907 (810, 67, 30)
Third cut, unproved rule removed,      276              849 (663, 156, 30)
one-hot codes and renames
Third cut, every change above          190              709 (620, 59, 30)
=====================================  ===============  ==========================

A flat synthesis of the third cut is 136 cells larger than the base one
(10,471 against 10,335), against about 520 for the committed revision 2.

At 709 cells the largest parts were the 36 key registers' enable
multiplexers (72 cells). The base builds each as ``start ? key : key_q`` from
one net for start and two for its complement, so no single net that the
patch moves can change them. Next came the sequencer's block register and the
LRU engine's move register with the LRU macro's address (about 80), the probe
stage registers whose hold has several representations in the base, and the
new probe fields (about 150 together). The route stage's repair added 170 to
210 cells in the earlier runs. By our estimate a patch made by hand at about
20 base nets would need about 30 flops and 190 gates for the shaped RTL.

Routed trial
------------

The patch script then took change points: base nets proved equal (by SAT) to
signals of the base RTL that a synthesis of the frozen RTL keeps by name (the
sequencer's start and victim flag, the allocation request, the probe's hold,
issue, rotation and re-probe), each of which its readers may replace by the
signal of the same name in revision 2, alone or gated by another. Readers move
in clusters, so that a register loaded on start and held on the AND of two
other nets gets both of its select inputs at once. The third cut, with control
nets kept by name, came to 383 cells (353 gates, 30 registers, mapped for cell
count). Built in a scratch copy of the project from the base database, it
routed clean, and sign-off's figures (signoff run on equiv, rtl, frozen, goals,
structure and slack) were:

==============================  ====================================
Figure                          Trial
==============================  ====================================
Cells added (sign-off)          421 (the patch adds 383, the two
                                repairs 24 and 21)
Base cells moved, resized       6, 9
Setup, hold (sign-off slack)    +3.1 ps, +9.7 ps
frozen, structure, slack        pass
equiv                           FAIL, 91 registers differ from the
                                synthesized netlist
rtl                             FAIL, 649 registers and 420 macro
                                inputs differ from the RTL
==============================  ====================================

.. image:: vhm_bank_eco12_routed.png
   :alt: vhm_bank revision 2 of trial eco12_bank, routed in a scratch build

Both proofs fail because the trial compared the LRU state only on its valid
one-hot codes. Logic kept from the base differs from the new synthesis on the
other codes, which the engine never reaches from reset, but sign-off compares
every register's next state with its match and takes no such care set. Without
that comparison the same patch needs 486 cells before repair, 133 of them for
the tail word copy alone.

The third cut also lets a window eviction wait for an idle LRU engine, up to 8
cycles while a background move runs, so the update can hit 14 cycles after its
full window (16 in bucket 1), over the 12-cycle allocation budget of
Grasse-VHM specification, section Allocation. A variant that starts the
window eviction like any claim, dropping a move that has not written and
waiting only for a move's first write, keeps the budget and needed 496 cells
before repair with the one-hot comparison. A patch that sign-off can prove and
that keeps the budget therefore stays near 500 before repair.

Budget-keeping variant
----------------------

A fourth cut starts the window eviction like any claim: on a ready LRU
engine, dropping a move that has not written, and cancelling the macro write of
its cycle, as a list change does. It reads the victim's word in the claim's
cycle, so the move still ends at cycle 7, and the update hits at cycle 6 (8 in
bucket 1) after a wait of at most 3 cycles for a move that has written, as any
allocation does, within the 12-cycle budget. The change points also name the
LRU macro's write enable and address, which the tail word copy reads. Without
any one-hot comparison the patch came to 357 cells (327 gates, 30 registers),
and built in the scratch copy it gave:

==============================  ====================================
Figure                          Fourth cut
==============================  ====================================
Cells added (sign-off)          394 (the patch adds 357, the two
                                repairs 25 and 6)
Base cells moved, resized       2, 3
Setup, hold (sign-off slack)    +4.0 ps, +8.2 ps
equiv, rtl                      pass
frozen, structure, slack        pass
==============================  ====================================

.. image:: vhm_bank_eco12_cut4_routed.png
   :alt: vhm_bank revision 2 of the fourth cut of trial eco12_bank, routed in a scratch build

Only those checks ran (signoff run --only frozen,goals,equiv,rtl,structure,slack
on the scratch copy, whose frozen except list was written again from the
patch's change list). The revision 2 bench with its runs changed to the new
rules (20 runs, +test=rev2_window_order added for the order against an idle
eviction, and a watch that the frame keeps its value until the claimed move's
last write) passed on this RTL. The fourth cut still carries an unused port
that its last edit left, and a copy without it synthesized differently and
needed 443 cells, so the count moves by about 90 cells with the synthesis.
Neither the top's revision 2, the other sign-off checks, nor the review that a
changed specification needs were run.

Decision
--------

The trial does not close the miss yet. Its fourth cut meets the limit in sign-
off's count (394 cells) with equiv and rtl passing, but it is a revision 2
that the specification does not describe: the stamp in a window victim's
header follows revision 1's rule, and a window eviction comes after an idle or
flush eviction that is due in the same cycle. Adopting it needs the
specification changed and reviewed again, the bench and proofs of revision 2
brought to it, the count made stable against synthesis, and the whole ECO and
sign-off of the BANK and the top. Until then revision 2 stays as specified and
built, and the cell count stays a listed miss (signoff/pending). The rule that
takes unproved registers as changed is listed as a weakness of eco/patch.py.
