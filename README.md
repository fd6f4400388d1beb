# Grasse-VHM

Grasse-VHM is a voxel hash map integrator for a handheld scanner SoC, in ASAP7 at 800 MHz at the
slow corner (SS, 0.63 V, 100 C). RAY turns each depth point into 16 voxel updates on four lanes, a
credited crossbar sends every update to one of four BANKs, and each BANK keeps 64 resident blocks of
4x4x4 voxels of 8-bit log-odds in its SRAMs. Blocks leave in LRU order when a pool is full, when they
have been idle for a set number of frames, or on a flush, as 128-bit AXI4-Stream packets. The top
level, vhm_top, holds the crossbar, the eviction merge and the ring master, with RAY and four copies
of the BANK as hardened blocks (37 SRAMs in all).

![vhm_top of the second clean rebuild after its ECO stage: RAY west, BANK0 to BANK3 north to south, the crossbar spine between them and the merge in the east channel](runs/vhm_top_clean2.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) is for the
SoC integrator.

## Targets and results

Figures from the runs named in the last column (records in [runs/](runs/), table in
[runs/runs.csv](runs/runs.csv)); layout figures are at the slow corner (SS) unless marked. The
fourth clean rebuild is `make signoff` in a fresh clone from an empty build folder at commit
99bdc74 ([runs/clean_rebuild4.rst](runs/clean_rebuild4.rst)). Every level of both revisions came
out with the same final database as the project's own build, from which the runs named here
come, and every figure of its sign-off runs equals the table's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, BANK | 800 MHz at SS, setup and hold met | setup +180.4 ps (SS), hold +9.4 ps (FF), SIGNOFF PASS | clean2_bank_signoff |
| Clock, RAY | 800 MHz at SS, setup and hold met | setup +22.6 ps (SS), hold +9.5 ps (FF), SIGNOFF PASS | clean2_ray_signoff |
| Clock, top | 800 MHz at SS, setup and hold met | setup +199.0 ps (SS), hold +7.4 ps (FF), SIGNOFF PASS | clean2_top_signoff |
| Flat timing (own) | setup and hold met across the hierarchy | setup +22.6 ps (SS, inside RAY), hold +7.4 ps (FF), both modes | clean2_top_signoff (checks-flat-timing) |
| Top clock figures (own) | specification, section Top clock tree | spread 86.4 ps (SS) and 60.9 ps (FF) against 100 and 70; blocks up to +18.5 ps on clk and +33.2 ps on ring_clk against 30 and 60; block pin slew at most 19.2 ps against 20; 2,269 hold buffers against 3,000; revision 2: spread 84.3 and 59.1 ps, block pin slew at most 19.9 ps (the BANK's clock port nets spaced wide: its clk pin 12.41 fF, 12.75 before), 2,272 hold buffers, all within the limits | clean2_top_signoff, clean3 (checks-clocks-top on both revisions) |
| Die area | BANK 8,130, RAY 14,480, top 80,000 um2 at most | BANK 7,653, RAY 14,379, top 76,572 um2 | clean2_*_signoff |
| Sustained rate | at least 600 updates per kcycle per lane | 654 (full-resolution workload, 4 lanes), 653 on revision 2 | bench +test=workload |
| Sparse scan (own test) | none stated | 427, a listed miss | bench +test=sparse |
| Placed cells | about 112,000 | about 100,800 at synthesis (RAY 45,431, BANK 10,335 x 4, top 14,050) | ray_route, bank_route, clean2_top_signoff |
| BANK utilization | 46% | 47.9% | bank_route |
| RAY utilization | 54% | 53.4% | ray_route |
| SLVT share | at most 25% | BANK 14.1%, RAY 11.7%, top 9.0% | bank_route, ray_route, top3_eco |
| Static IR drop | 3% per rail, 1.5% per level | BANK 0.78%, RAY 0.44%, top 1.10%; top and BANK add up to 1.87% | clean2_*_signoff (checks-ir), top_fix2 (hand-off) |
| Channels | at most 12 um | 9.96 to 10.30 um between BANKs, spine 11.99 um (placed) | vhm_top_place |
| Top outline | about twice as tall as wide | 190.1 x 402.8 um (2.1) | vhm_top_place |
| Lane to BANK port | at most 4 cycles | 4 cycles by construction (specification, section Crossbar and credit loops) | not measured by a run |
| First-bucket hit to voxel write | at most 7 cycles | 5 cycles by construction (specification, section Pipeline) | not measured by a run |
| Coverage | 90% of lines and branches | BANK 99.1% and 99.1%, RAY 100% and 100%, top 99.6% and 99.5%; passed on revision 2 too | sign-off, CI |
| Mutants | 26 of 30, 14 of 20 in control | BANK 28 and 17, RAY 29 and 20, top 27 and 19; revision 2: BANK 28 and 19, RAY 29 and 20, top 27 and 19; survivors in doc/verification.rst | clean2_*_signoff, CI |
| ECO cells added | at most 500 per level | BANK 1,955 (patch 1,743, repair 192 and 20), a listed miss after five attempts (the LRU engine's touched and pending vectors and the victim's touched-bit selection take about 730 of the patch's gates); RAY 486 (patch 406, repair 52 and 17, and 11 renamed registers that sign-off counts as added); top 16 (patch 13, repair 3) | eco11_bank_signoff, eco11_ray_signoff, eco11_top_signoff |
| ECO instances moved | at most 1% of a partition | BANK 0 moved and 1 resized (0.0%); RAY 7 moved and 14 resized (0.014%); top 0; sign-off's frozen check holds the clock tree, pins and outlines with the added, removed and renamed registers excepted | eco11_bank_signoff, eco11_ray_signoff, eco11_top_signoff |
| Revision 2 sign-off | SIGNOFF PASS at every level | BANK SIGNOFF OPEN (29 checks pass, only the cell count open; setup +4.6 ps at SS, hold +6.3 ps at FF); RAY SIGNOFF PASS (30 checks; setup +24.4 ps, hold +5.2 ps); top SIGNOFF OPEN, 29 checks pass (setup +199.1 ps at SS, hold +3.5 ps at FF), open only through the BANK's report | eco11_bank_signoff, eco11_ray_signoff, eco11_top_signoff |
| Release (--release) | every level, both revisions | base: SIGNOFF PASS at the BANK, RAY and the top (30 checks each, record matching); revision 2: SIGNOFF PASS at RAY (31 checks, record 19 of 19); SIGNOFF FAIL at the BANK (30 checks pass, the goals fail on the cell count) and at the top (30 checks pass, the levels check fails on the BANK's report) | release_bank, release_ray, release_top, release_ray_eco, release_bank_eco, release_top_eco |

## Release 1.0

Release 1.0 is commit 682b16b, tagged `v1.0`. It ships both revisions of every level with the hand-off files that
[doc/integration.rst](doc/integration.rst) lists (`make handoff` and `make handoff-eco`), and its
figures are the table's. The fourth clean `make signoff` (runs/clean_rebuild4.rst) built every
level of both revisions again in a fresh clone at commit 99bdc74, whose stage inputs equal the
release's, and every final database and figure came out the same.

Signed off:

- the base revision at the BANK, RAY and the top, with SIGNOFF PASS in whole runs and with
  `--release` (runs release_bank, release_ray and release_top), and every own script passing;
- revision 2 at RAY, with SIGNOFF PASS, and with `--release` (run release_ray_eco).

Not signed off:

- revision 2 of the BANK, whose ECO adds 1,955 cells against the specification's 500, a listed
  miss after five attempts (signoff/pending). Every other check passes, and with `--release` 30
  checks pass and only the goals fail (run release_bank_eco);
- revision 2 of the top, whose levels check reads the BANK's open report. Every other check
  passes (with `--release`, 30 checks, run release_top_eco), and so do the own scripts on revision 2.

These two ship from their routed databases (runs eco11_bank_signoff and eco11_top_signoff), and
their hand-off folders record the verdict SIGNOFF OPEN (signoff.txt). The testbench's two listed misses (the sparse scan,
an own test with no target, and the revision 2 flush case that `make formal` proves unreachable)
stand in signoff/pending.

## Test command

    .ci/run          # installs what is missing, then: make ci

`make ci` runs every landing's checks (scripts/ci.sh): the reference model's unit tests;
`signoff run --only lock,design,bench,mutants,coverage` at every level, for the base revision and
for revision 2; the listed bench misses; revision 2's bench, its listed miss and its checks on the
revision 1 RTL; the BANK's order, flush, LRU engine, sequencer, eviction buffer and marker proofs
and the bundle crossing proof on both revisions, and the broken copies that they must reject; the
project's own sign-off scripts and the ECO patch's check on their bad inputs; the refusal of a
revision 2 patch that does not apply exactly; the document check; the flow of vhm_bank through
global placement with its floorplan, scan and timing checks; and `signoff run --early` on the
placed BANK and on the synthesized RAY and top. After the first few steps it runs five lanes side
by side (base and revision 2 function runs, benches, proofs, flow), which share no build folder.
Other targets are listed by `make help`.

## Tools

The project needs the `signoff` command, which is its sign-off, together with Yosys (with
read_slang), OpenROAD and OpenROAD-flow-scripts (the stage engine, at `$FLOW_HOME`), OpenSTA
(`sta`, for the flat timing check), Verilator, Icarus Verilog, Python 3 with docutils and the
klayout module (for the layout picture), SymbiYosys (`sby`, with yosys-abc and yices-smt2) for
`make formal`, and rumur for `make model`. The build folder `build/` may be
a link to a scratch disk.

## Status

- The fourth clean `make signoff` (runs/clean_rebuild4.rst), in a fresh clone from an empty build
  folder, gave SIGNOFF PASS at the BANK, RAY and the top on the base revision (29 checks each,
  since the clone has no lock to compare) and at RAY's revision 2, SIGNOFF OPEN at the BANK's
  revision 2 with only the cell count open and at the top's revision 2, open only through the
  BANK's report. Every own script passed on both revisions, and the six final databases are byte
  for byte the project's own. The base top's views were written 2 hours 45 minutes after the
  start, and the whole run took 4 hours 15 minutes.
- The second and third clean rebuilds (runs/clean_rebuild2.rst, runs/clean_rebuild3.rst) gave
  the same base databases. The second one's first attempt had found two sources of differences
  from run to run, a slew margin that reached every stage through a file that no stage key
  covered, and views that ordered scan_en's arcs differently, and both are fixed.
- The top's clock tree is designed (specification, section Top clock tree): the tree builder
  balances only the top's own registers, each block pin hangs on the tree at the depth its view's
  insertion calls for, early leaves take delay buffers, late leaves get a branch of their own, and
  the top's chains are stitched again along the tree.
- The blocks' views carry their derates and are written one corner per session at a 20 ps clock
  slew. The blocks' LEF, Liberty and functional SDC of both revisions are committed under views/
  and held to a rebuild by sign-off's rebuilt check (the shift SDC, which only `make handoff`
  writes, is not). `make handoff` and `make handoff-eco` collect every view and report for chip
  integration, with each level's sign-off verdict (doc/integration.rst).
- Revision 2 (specification, section Revision with ECOs) is reviewed (doc/design_review.rst), its
  RTL is eco/rev2.patch applied to a copy of the frozen RTL by `make rev2-rtl`, its bench runs pass
  (one listed miss, +test=rev2_window_flush), and its function checks pass in CI at every level.
  The ECO stage (eco/, specification, sections Making the patch and Routing the change) computes
  and proves a patch on the routed base database, renames base registers that carry registers of
  other names, places new registers beside their clock leaf and spreads the new gates with the
  global placer, repairs the changed nets on placement estimates and again on the extracted
  routed level, and routes every wire again after each (runs/revision2_eco.rst to
  runs/revision2_eco4.rst). The BANK's cell limit stays in signoff/pending after five attempts,
  the last a trial (runs/revision2_eco5.rst) whose best cut, a revision 2 shaped for the ECO,
  came to 394 cells with equiv and rtl passing in a scratch build, but changes the window
  victim's header stamp and the order against idle evictions, so it is not the specified revision 2. eco/patch.py takes a register
  whose match is still unproved once a round has found its 128 counterexamples as changed, which
  inflates the BANK's patch (1,469 cells instead of 1,743 without that rule in the trial; RAY's
  edits are the same either way). The rule stays, since removing it rebuilds both revision 2
  levels and leaves the BANK over the limit.
- The BANK's ECO route gives its clock port nets six times the usual spacing on M5 and M6
  (runs/revision2_eco3.rst), since the wires that it routes again beside them had raised the
  BANK's clk pin load from 11.84 to 12.75 fF and the top's BANK clk pin slew to 20.3 ps at SS.
  With 12.41 fF, the top's revision 2 reads 19.4 to 19.9 ps against the specification's 20, so
  the margin at u_bank1 is 0.1 ps.
- `signoff run --release` gave SIGNOFF PASS at the BANK, RAY and the top on the base revision (30
  checks each, record matching; runs release_bank, release_ray and release_top) and at RAY's
  revision 2 (31 checks, record 19 of 19; run release_ray_eco). On the BANK's and the top's
  revision 2 it gave SIGNOFF FAIL with 30 checks passing, on the cell count and on the BANK's
  report (runs release_bank_eco and release_top_eco).
- Sign-off's equiv and rtl checks prove each final netlist equal to its synthesized netlist and to
  its RTL, register by register (BANK: 2,218 registers in 33 s and 2,220 in 342 s). The ECO
  configurations run the same checks against the revision 2 netlist and RTL, and both pass at
  every level.
- Listed misses (signoff/pending): the sparse scan at 427 updates per kcycle per lane, the revision
  2 flush case of finding DR-16, which 100 trials never reached, and the ECO cell count at the
  BANK. `make formal` proves the DR-16 case unreachable in revision 2's RTL: with every input of
  the probe pipeline and the sequencer free, the last flush marker never leaves stage 3 ahead of an
  older update, and nothing is allocated, taken from the FIFO or committed between a flush's start
  and flush_done (Grasse-VHM verification, section Proofs on the RTL; 12 assertions proved and 6
  covers reached in 1 to 3 s a task, and the same on the base revision but for the window
  allocation; three broken copies of the RTL are rejected by `make formal-bad`). The run stays a
  listed miss, since its check can never be met.
- `make formal` also proves the LRU engine on both revisions, with every input free but four
  rules of the sequencer: the list never holds more than 64 blocks, a pending bit changes only on
  its touch, its move's last write or a claim, ready stays low while a move that has written runs,
  a claim cancels the macro write of its cycle, and in revision 2 a claimed move ends on its own
  block within 8 cycles (10 assertions on revision 2 and 8 on the base, 2 to 3 s a task; four
  broken copies are rejected). The list's links are not proved and rest on the testbench
  (Grasse-VHM verification, section LRU engine). A third proof discharges the four sequencer
  rules on the sequencer and the LRU engine together, with one assumption left open in revision 2
  (a full window asks only while the list is not empty; section Sequencer rules).
- `make formal` proves the BANK's eviction buffer and its marker counters on both revisions too:
  a packet leaves as its five beats in order and only on a credit, evict_free is exact, and the
  frame advances once for each complete set of lane markers, with the age sweep rule of design
  review finding DR-18 (8 and 5 assertions, about 20 s a task; seven broken copies are
  rejected). The marker proof assumes that no lane runs 15 markers ahead of the slowest, a bound
  that holds in the top but that the specification does not derive (Grasse-VHM verification,
  sections Eviction buffer and Marker counts, frame and age sweep).
- `make formal` proves the bundle crossing, which carries every configuration copy and counter
  shadow, with both clocks free and each reset ending only once the crossing is idle, as the
  specified reset lengths give: the hold register changes only while req and the synchronized ack
  are low, the destination loads only while the synchronized req is high and its ack low, and no
  load samples a changing hold register (3 assertions, 10 to 11 s a task, on both revisions).
  The crossing's three survivors of the mutant draws (BANK 3, top 6, and RAY 6, which is RAY 7 in
  revision 2), which a zero-delay simulation shows only as earlier or fresher copies, are among the
  broken copies that `make formal-bad` rejects (Grasse-VHM verification, section Bundle crossing).
  The command crossing that carries FLUSH has no proof.
- RTL freeze is declared at commit 18d7046. From there on, an RTL change needs a reason from a
  report, a review or a failing test, named in its commit.
- Both Murphi models pass `make model` (messages 7.5 million states in 106 s, pipeline 4.0 million
  in 97 s).
- Slack through the SRAMs rests on their typical-only views with a 10% derate, and IR on the
  specified macro powers, so both are estimates.
