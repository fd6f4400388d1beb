# Grasse-VHM

Grasse-VHM is a voxel hash map integrator for a handheld scanner SoC, in ASAP7 at 800 MHz at the
slow corner (SS, 0.63 V, 100 C). RAY turns each depth point into 16 voxel updates on four lanes, a
credited crossbar sends every update to one of four BANKs, and each BANK keeps 64 resident blocks of
4x4x4 voxels of 8-bit log-odds in its SRAMs. Blocks leave in LRU order when a pool is full, when they
have been idle for a set number of frames, or on a flush, as 128-bit AXI4-Stream packets. The top
level, vhm_top, holds the crossbar, the eviction merge and the ring master, with RAY and four copies
of the BANK as hardened blocks (37 SRAMs in all).

![vhm_top of the clean rebuild after its ECO: RAY west, BANK0 to BANK3 north to south, the crossbar spine between them and the merge in the east channel](runs/vhm_top_clean.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) is for the
SoC integrator.

## Targets and results

Figures from the runs named in the last column (records in [runs/](runs/), table in
[runs/runs.csv](runs/runs.csv)); layout figures are at the slow corner (SS) unless marked. The
clean rebuild is `make signoff` from an empty build folder ([runs/clean_rebuild.rst](runs/clean_rebuild.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, BANK | 800 MHz at SS, setup and hold met | setup +180.4 ps (SS), hold +9.4 ps (FF), SIGNOFF PASS | clean_bank_signoff |
| Clock, RAY | 800 MHz at SS, setup and hold met | setup +22.6 ps (SS), hold +9.5 ps (FF), SIGNOFF PASS | clean_ray_signoff |
| Clock, top | 800 MHz at SS, setup and hold met | clean rebuild: setup +200.5 ps (SS), hold +7.4 ps (FF), 29 checks pass and electrical fails on one pin; after the port-buffer fix, slack still passes and one clock gate enable reads 322.3 ps against 320 (signoff/pending); a run with a slew margin in the ECO was started | clean_top_signoff, top_fix1 |
| Flat timing (own) | setup and hold met across the hierarchy | setup +22.6 ps (SS, inside RAY), hold +7.4 ps (FF), both modes | clean_top_signoff (checks-flat-timing) |
| Top clock figures (own) | specification, section Top clock tree | spread 85.6 ps (SS) and 60.2 ps (FF) against 100 and 70; blocks up to +23.6 ps on clk and +39.6 ps on ring_clk against 30 and 60; block pin slew at most 13.7 ps against 20; 2,269 hold buffers against 3,000 | clean_top_signoff (checks-clocks-top) |
| Die area | BANK 8,130, RAY 14,480, top 80,000 um2 at most | BANK 7,653, RAY 14,379, top 76,572 um2 | clean_*_signoff |
| Sustained rate | at least 600 updates per kcycle per lane | 654 (full-resolution workload, 4 lanes), 653 on revision 2 | bench +test=workload |
| Sparse scan (own test) | none stated | 427, a listed miss | bench +test=sparse |
| Placed cells | about 112,000 | about 100,800 at synthesis (RAY 45,431, BANK 10,335 x 4, top 14,050) | ray_route, bank_route, clean_top_signoff |
| BANK utilization | 46% | 47.9% | bank_route |
| RAY utilization | 54% | 53.4% | ray_route |
| SLVT share | at most 25% | BANK 14.1%, RAY 11.7%, top 9.0% | bank_route, ray_route, top3_eco |
| Static IR drop | 3% per rail, 1.5% per level | BANK 0.78%, RAY 0.44%, top 1.10%; top and BANK add up to 1.87% | clean_*_signoff (checks-ir) |
| Channels | at most 12 um | 9.96 to 10.30 um between BANKs, spine 11.99 um (placed) | vhm_top_place |
| Top outline | about twice as tall as wide | 190.1 x 402.8 um (2.1) | vhm_top_place |
| Lane to BANK port | at most 4 cycles | 4 cycles by construction (specification, section Crossbar and credit loops) | not measured by a run |
| First-bucket hit to voxel write | at most 7 cycles | 5 cycles by construction (specification, section Pipeline) | not measured by a run |
| Coverage | 90% of lines and branches | BANK 99.1% and 99.1%, RAY 100% and 100%, top 99.6% and 99.5%; passed on revision 2 too | sign-off, CI |
| Mutants | 26 of 30, 14 of 20 in control | BANK 28 and 17, RAY 29 and 20, top 27 and 19; revision 2: BANK 28 and 19, RAY 29 and 20, top 27 and 19; survivors in doc/verification.rst | clean_*_signoff, CI |
| ECO cells added | at most 500 per level | BANK 1,745 and RAY 806 in the patch, a listed miss | eco_bank_patch, eco_ray_patch |
| ECO instances moved | at most 1% of a partition | 0 base cells moved at the BANK (all locked) | eco_bank_patch |
| Revision 2 sign-off | SIGNOFF PASS at every level | not signed off: no revision 2 database is complete (the BANK's full reroute stopped at 957 markers after six iterations, RAY's and the top's ECO routes not run); function checks pass at every level | eco_bank_route, CI |

## Test command

    .ci/run          # installs what is missing, then: make ci

`make ci` runs every landing's checks (scripts/ci.sh): the reference model's unit tests;
`signoff run --only lock,design,bench,mutants,coverage` at every level, for the base revision and
for revision 2; the listed bench misses; revision 2's bench, its listed miss and its checks on the
revision 1 RTL; the project's own sign-off scripts and the ECO patch's check on their bad inputs;
the refusal of a revision 2 patch that does not apply exactly; the document check; the flow of
vhm_bank through global placement with its floorplan, scan and timing checks; and
`signoff run --early` on the placed BANK and on the synthesized RAY and top. Other targets are
listed by `make help`.

## Tools

The project needs the `signoff` command, which is its sign-off, together with Yosys (with
read_slang), OpenROAD and OpenROAD-flow-scripts (the stage engine, at `$FLOW_HOME`), OpenSTA
(`sta`, for the flat timing check), Verilator, Icarus Verilog, Python 3 with docutils and the
klayout module (for the layout picture), and rumur for `make model`. The build folder `build/` may be
a link to a scratch disk.

## Status

Not signed off as a whole yet. The BANK and RAY give SIGNOFF PASS; the top misses sign-off's
electrical check on one pin by 2.3 ps, and revision 2 has no complete database (below).

- A clean `make signoff` from an empty build folder (BANK and RAY side by side on 4 threads each,
  then the top on 8, then the own scripts) took 3 hours 40 minutes. vhm_bank and vhm_ray gave
  SIGNOFF PASS with the record check matching runs/signoff.csv, and their databases equal the
  earlier rebuild's byte for byte. vhm_top failed only sign-off's electrical check, on one pin (a
  scan_out buffer at 337.7 ps against 320), which the ECO's routed round now fixes; the top was run
  again from its ECO stage with that fix (run top_fix1: the scan_out buffer passes, and one clock
  gate enable then read 322.3 ps against 320 after the full reroute; its driver is already in SLVT,
  so the routed round now repairs slew with a 10% margin, and that run was not finished at this
  landing). Every own script passed on the clean rebuild: scan shift on all 32 chains, levels,
  clocks, clock figures, flat timing, IR split and clock slew. Stage times are in
  runs/clean_rebuild.rst.
- The top's clock tree is designed (specification, section Top clock tree): the tree builder
  balances only the top's own registers, each block pin hangs on the tree at the depth its view's
  insertion calls for, early leaves take delay buffers, late leaves get a branch of their own, and
  the top's chains are stitched again along the tree. All its figures are met on the clean rebuild.
- The blocks' views carry their derates and are written one corner per session at a 20 ps clock
  slew. The blocks' LEF, Liberty and functional SDC are committed under views/ and held to a rebuild
  by sign-off's rebuilt check (the shift SDC, which only `make handoff` writes, is not). `make
  handoff` collects every view and report for chip integration (doc/integration.rst).
- Revision 2 (specification, section Revision with ECOs) is reviewed (doc/design_review.rst), its
  RTL is eco/rev2.patch applied to a copy of the frozen RTL by `make rev2-rtl`, its bench runs pass
  (one listed miss, +test=rev2_window_flush), and its function checks pass in CI at every level. The
  ECO scripts in eco/ synthesize revision 2, compute a patch against the routed base database and
  prove it, then place, route, fill and write the views. The patch adds 1,745 cells at the BANK and
  806 at RAY, over the specification's 500 (signoff/pending). The BANK's ECO placed its 1,745 cells
  with no base cell moved (largest move of a new cell 7.5 um), but its full reroute converged slowly
  (7,294 markers, then 957 after six iterations of 6 to 7 minutes) and was stopped; RAY's and the
  top's ECO routes have not run. No revision 2 database is signed off, `make signoff` does not yet
  build revision 2, `make handoff-eco` has nothing to collect, and release 1.0 is not made.
- `signoff run --release` on the BANK gave SIGNOFF PASS (30 checks, rebuilt included); the other
  levels were not run with --release.
- Sign-off's equiv and rtl checks prove each final netlist equal to its synthesized netlist and to
  its RTL, register by register (BANK: 2,218 registers in 33 s and 2,220 in 342 s). The ECO
  configurations run the same checks against the revision 2 netlist and RTL.
- Listed misses (signoff/pending): the sparse scan at 427 updates per kcycle per lane, the revision
  2 flush case of finding DR-16, which 100 trials never reached, the ECO cell limit, and the top's
  one slew pin.
- RTL freeze is declared at commit 18d7046. From there on, an RTL change needs a reason from a
  report, a review or a failing test, named in its commit.
- Both Murphi models pass `make model` (messages 7.5 million states in 106 s, pipeline 4.0 million
  in 97 s).
- Slack through the SRAMs rests on their typical-only views with a 10% derate, and IR on the
  specified macro powers, so both are estimates.
