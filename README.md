# Grasse-VHM

Grasse-VHM is a voxel hash map integrator for a handheld scanner SoC, in ASAP7 at 800 MHz at the
slow corner (SS, 0.63 V, 100 C). RAY turns each depth point into 16 voxel updates on four lanes, a
credited crossbar sends every update to one of four BANKs, and each BANK keeps 64 resident blocks of
4x4x4 voxels of 8-bit log-odds in its SRAMs. Blocks leave in LRU order when a pool is full, when they
have been idle for a set number of frames, or on a flush, as 128-bit AXI4-Stream packets. The top
level, vhm_top, holds the crossbar, the eviction merge and the ring master, with RAY and four copies
of the BANK as hardened blocks (37 SRAMs in all).

![vhm_top after its ECO: RAY west, BANK0 to BANK3 north to south, the crossbar spine between them and the merge in the east channel](runs/vhm_top_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) is for the
SoC integrator.

## Targets and results

Figures from the runs named in the last column (records in [runs/](runs/), table in
[runs/runs.csv](runs/runs.csv)); layout figures are at the slow corner (SS) unless marked.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, BANK | 800 MHz at SS, setup and hold met | setup +180 ps (SS), hold +9.4 ps (FF), signed off; the same after a rebuild from synthesis | bank_rebuild_signoff |
| Clock, RAY | 800 MHz at SS, setup and hold met | setup +22.6 ps (SS), hold +9.5 ps, signed off; the same after a rebuild from synthesis | ray_rebuild_signoff |
| Clock, top | 800 MHz at SS, setup and hold met | setup +200.3 ps (SS), hold +9.4 ps, signed off with the designed tree and derated views (was +34.2 and +3.2 ps) | top5_signoff (sign-off) |
| Top clock figures (own) | specification, section Top clock tree | spread 104.7 ps (SS) and 78.2 ps (FF) against 100 and 70; blocks -12.0 to +14.7 ps on clk and up to +40.1 ps on ring_clk against 30 and 60; block pin slew at most 19.4 ps against 20; 2,824 hold buffers against 3,000 (10,283 before) | top5_route (checks-clocks-top) |
| Die area | BANK 8,130, RAY 14,480, top 80,000 um2 at most | BANK 7,653, RAY 14,379, top 76,572 um2 | bank_rebuild_signoff, ray_rebuild_signoff, top3_eco |
| Sustained rate | at least 600 updates per kcycle per lane | 654 (full-resolution workload, 4 lanes) | bench +test=workload |
| Sparse scan (own test) | none stated | 427, a listed miss | bench +test=sparse |
| Placed cells | about 112,000 | about 100,800 at synthesis (RAY 45,431, BANK 10,335 x 4, top 14,050) | ray_route, bank_route, top2 (vhm_top_eco) |
| BANK utilization | 46% | 47.9% | bank_route |
| RAY utilization | 54% | 53.4% | ray_route |
| SLVT share | at most 25% | BANK 14.1%, RAY 11.7%, top 9.0% | bank_route, ray_route, top3_eco |
| Static IR drop | 3% per rail, 1.5% per level | BANK 0.78%, RAY 0.44%, top 1.18%; top and BANK add up to 1.95% | bank_route, ray_route, top3_eco |
| Channels | at most 12 um | 9.96 to 10.30 um between BANKs, spine 11.99 um (placed) | vhm_top_place |
| Top outline | about twice as tall as wide | 190.1 x 402.8 um (2.1) | vhm_top_place |
| Lane to BANK port | at most 4 cycles | 4 cycles by construction (specification, section Crossbar and credit loops) | not measured by a run |
| First-bucket hit to voxel write | at most 7 cycles | 5 cycles by construction (specification, section Pipeline) | not measured by a run |
| Coverage | 90% of lines and branches | BANK 99.1% and 99.1%, RAY 100% and 100%, top 99.6% and 99.5% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | BANK 28 and 17, RAY 29 and 20, top 27 and 19; the survivors are listed in doc/verification.rst | CI at 88ca192 |

## Test command

    .ci/run          # installs what is missing, then: make ci

`make ci` runs every landing's checks (scripts/ci.sh): the reference model's unit tests;
`signoff run --only lock,design,bench,mutants,coverage` at every level; the listed bench misses; the
project's own sign-off scripts on their bad inputs; the document check; the flow of vhm_bank through
global placement with its floorplan, scan and timing checks; and `signoff run --early` on the placed
BANK and on the synthesized RAY and top. Other targets are listed by `make help`.

## Tools

The project needs the `signoff` command, which is its sign-off, together with Yosys (with
read_slang), OpenROAD and OpenROAD-flow-scripts (the stage engine, at `$FLOW_HOME`), OpenSTA
(`sta`, for the flat timing check), Verilator, Icarus Verilog, Python 3 with docutils and the
klayout module (for the layout picture), and rumur for `make model`. The build folder `build/` may be
a link to a scratch disk.

## Status

Figures come from the runs named above and in [runs/](runs/).

- vhm_bank and vhm_ray were rebuilt from synthesis with the committed flow (BANK in 24 minutes
  of stages and RAY in 53, side by side on 4 threads each) and each gave SIGNOFF PASS in a whole
  `signoff run` (28 checks passed each), with the record check matching runs/signoff.csv.
- vhm_top was signed off earlier with the stock clock tree and the blocks' earlier views. Its
  flow now builds a designed tree (specification,
  section Top clock tree; runs/vhm_top_clock.rst): the tree builder balances only the top's own
  registers, each block pin hangs on the tree at the depth its view's insertion calls for,
  early leaves are delayed, and the top's chains are stitched again along the tree. The blocks'
  views now carry their own derates and are written at a 20 ps clock slew. The top was rebuilt
  from synthesis with both and routed with no marker. Sign-off's slack, clocks and parasitics
  pass on that routed database before its ECO (setup +200.9 ps, hold +1.0 ps), with 2,824 hold
  buffers in place of 10,283. Electrical fails on 8 pins over the 320 ps slew limit, which the
  ECO stage repairs. Its ECO stage then changed 29 cells, routed every wire again to 0 markers
  and needed no swap. Its whole sign-off run gave SIGNOFF PASS vhm_top (29 passed, recorded
  with --record in runs/signoff.csv): setup +200.3 ps, hold +9.4 ps, power 213.2 mW, cell area
  3,911 um2 (was 4,587). The own checks other than the clock figures and the flat check were not
  run on it.
- The ECO stage (`make eco-top`) has two keyed stages: the routed round (flow/lib/eco.tcl)
  repairs port-register and clock-pin buffers, slew and hold and routes every wire again, and
  the swap round (flow/lib/eco_swap.tcl) closes what is left by threshold-voltage swaps, which
  keep every wire. A change to the swap round reruns only that round.
- Stage keys hash only the files each stage reads, threads are pinned per level (BANK and RAY 4,
  top 8), and the top follows its blocks' views by content in a canonical form, since the timing
  model writer orders a pin's arcs differently in each session.
- RTL freeze is declared at commit 18d7046. From there on, an RTL change needs a reason from a
  report, a review or a failing test, named in its commit.
- Both Murphi models pass `make model` (messages 7.5 million states in 106 s, pipeline 4.0
  million in 97 s). The pipeline model found that two updates of one voxel from one lane could
  swap around an idle eviction; the RTL was fixed and +test=idle holds the case.
- The testbench's sparse scan (one pixel in 4 x 4) is a listed miss at 427 updates per kcycle
  per lane. It allocates once per 12.7 updates, and the eviction stream and the allocation
  hold limit it. It runs outside sign-off's runs, in `make bench-listed`, so that coverage and
  mutants can run on the others.
- The project's own sign-off scripts (doc/checks.rst) run by `make signoff-own` and fail on
  their bad inputs in CI. The flat timing check now refers port delays to the top's own
  registers, as sign-off does. On the routed rebuilt top, before its ECO, it passes in both
  modes at both corners (setup +22.6 ps at SS inside RAY, hold +1.0 ps at FF on a merge scan
  hop, the same as sign-off's); the miss of -1.3 ps on the crossbar-to-BANK2 paths came from the
  blocks' views, which lacked their derates. The top's clock figures pass but for the spread of
  its registers' arrivals, 104.7 ps at SS and 78.2 ps at FF against 100 and 70, which stands in
  [signoff/pending](signoff/pending). The other own checks were not run on the rebuilt top.
- Revision 2 (doc/plan.rst, section Revision with ECOs) is specified and was reviewed by working
  concrete cases through the requirements and the specification alone; its 11 findings are
  fixed and recorded in doc/design_review.rst. Its RTL is eco/rev2.patch, which `make rev2-rtl`
  applies to a copy of the frozen rtl/. Its testbench runs, its ECO on the routed databases and
  its sign-off are not done yet.
- The top's typical and fast Liberty views are now written with the blocks' views of the same
  corner; before, they took the blocks' slow views.
- Slack through the SRAMs rests on their typical-only views with a 10% derate, and IR on the
  specified macro powers, so both are estimates.
