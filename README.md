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
| Clock, BANK | 800 MHz at SS, setup and hold met | setup +180 ps (SS), hold +9.4 ps (FF), signed off | bank_route (sign-off) |
| Clock, RAY | 800 MHz at SS, setup and hold met | setup +22.6 ps (SS), hold +9.5 ps, signed off | ray_route (sign-off) |
| Clock, top | 800 MHz at SS, setup and hold met | setup +34.2 ps (SS), hold +3.4 ps (SS) and +3.2 ps (FF) | top3_eco (sign-off) |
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
| Mutants | 26 of 30, 14 of 20 in control | BANK 27 and 16, RAY 28 and 19, top 27 and 18 | sign-off |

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

- vhm_bank gives SIGNOFF PASS in a whole `signoff run` (27 checks passed, the rest not
  applicable), recorded in runs/signoff.csv.
- vhm_ray gives SIGNOFF PASS in a whole `signoff run` (28 checks passed), recorded in
  runs/signoff.csv. It was rebuilt from its floorplan with the committed flow and came out the
  same (runs/vhm_top_eco.rst).
- vhm_top gives SIGNOFF PASS in a whole `signoff run` (30 checks passed), recorded in
  runs/signoff.csv, with RAY and the four BANKs as hardened blocks.
- vhm_top was rebuilt from synthesis with the committed flow, routed with no overflow and no
  marker, and closes its last misses in a scripted ECO stage on the routed database
  (`make eco-top`, runs/vhm_top_eco.rst). The first round (flow/lib/eco.tcl) gives early port
  registers and register clock pins over 50 ps of slew a clock buffer of their own, repairs
  slew and hold against extracted parasitics and routes every wire again, since routing only
  the changed nets stopped in DRT-1231 in every try. That route moves hold by up to 26 ps, so
  the second round (flow/lib/eco_swap.tcl) closes what is left by swapping cells between the
  RVT, LVT and SLVT flavours, which share footprint and pins and keep every wire. On the final
  top it made five swaps and left hold at +3.4 ps (SS) and +3.2 ps (FF).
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
  their bad inputs in CI. On the final databases the scan shift (24 chains through the top),
  the four-state check on the netlists, the floorplan figures, the clock figures and the IR
  split pass. The flat timing check (the top with the blocks' netlists and every level's
  parasitics, both modes, slow and fast) misses hold by 1.3 ps at FF on three crossbar-to-BANK2
  paths that sign-off passes through the BANK's view; it stands in
  [signoff/pending](signoff/pending), and `make signoff-own` lists it as OPEN. The IR split had read sign-off's check figure as a bare
  number, while a check now records it with its value, and it reads both forms.
- The top's typical and fast Liberty views are now written with the blocks' views of the same
  corner; before, they took the blocks' slow views.
- Slack through the SRAMs rests on their typical-only views with a 10% derate, and IR on the
  specified macro powers, so both are estimates.
