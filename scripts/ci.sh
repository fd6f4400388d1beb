#!/bin/bash
# The checks of every landing, one step each; ends with the count of passed and failed steps.
cd "$(dirname "$0")/.."
levels="vhm_bank vhm_ray vhm_top"
function_checks="${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}"
results=build/ci/results
mkdir -p build/ci
rm -f "$results" build/ci/lane-*.out

# Each step appends its verdict to the results, so that steps in parallel lanes are counted too
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name" >>"$results"
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >>"$results"
    echo "FAIL  $name ($((SECONDS - start)) s); last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# A partial sign-off run passes only with the verdict PARTIAL, OPEN or PASS.
signoff_step() {
  local log
  log=$(mktemp)
  signoff "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log"
}

# Reference model, and revision 2's RTL, which make rev2-rtl writes for the lanes below
step model-tests python3 -m unittest discover -s tests -p 'test_*.py'
step rev2-rtl make rev2-rtl

# A patch that would not apply to the frozen RTL exactly is refused
step rev2-rtl-rejects make rev2-rtl-rejects

# The ECO patch's own equivalence check rejects a netlist that differs
step eco-rejects make eco-rejects

# Documents parse cleanly
step docs python3 scripts/check_docs.py doc

# The lanes below share no build folder, so they run side by side.

# Function: lock, design rules, the bench, mutants and coverage at every level
function_lane() {
  for level in $levels; do
    step "function-$level" signoff_step run "signoff/$level.toml" --only "$function_checks" --out "build/ci/signoff/$level.function"
  done
}

# The same on revision 2
function_eco_lane() {
  for level in $levels; do
    step "function-$level-eco" signoff_step run "signoff/${level}_eco.toml" --only "$function_checks" --out "build/ci/signoff/${level}_eco.function"
  done
}

# Listed bench misses still fail on their own checks and keep their rows. Revision 2 bench: its
# runs and the base runs on its RTL, its listed misses, and its checks on the revision 1 RTL,
# where each must fail
bench_lane() {
  step bench-listed make bench-listed
  step bench-rev2 make bench-rev2
  step bench-rev2-listed make bench-rev2-listed
  step bench-rev2-bad make bench-rev2-bad
}

# Proofs on both revisions: the BANK's order through the probe pipeline, the flush against a full
# window's allocation, its LRU engine, eviction buffer and marker counters, and the bundle
# crossing, then the broken copies that they must reject
formal_lane() {
  step formal make formal
  step formal-bad make formal-bad
}

# The project's own sign-off scripts fail on their bad inputs. The main partition through global
# placement, with its floorplan, scan and timing checks. Constraints and taps before routing: the
# placed BANK, and RAY and the top as synthesized with their scan flops, which the shift mode's
# constraints name. The top reads views of RAY's floorplan and the BANK's global placement, so
# that CI routes neither.
flow_lane() {
  step checks-bad make checks-bad
  step flow-bank make ci-flow
  step early-vhm_bank signoff_step run signoff/vhm_bank.toml --early build/flow/vhm_bank/global.odb --out build/ci/signoff/vhm_bank.early
  step synth-ray make synth-ray
  step early-vhm_ray signoff_step run signoff/vhm_ray.toml --early build/flow/vhm_ray/synth_scan.v --out build/ci/signoff/vhm_ray.early
  step floorplan-ray make floorplan-ray
  step synth-top make synth-top RAY_VIEW_DB=build/flow/vhm_ray/results/asap7/vhm_ray/base/2_floorplan.odb \
    BANK_VIEW_DB=build/flow/vhm_bank/global.odb
  step early-vhm_top signoff_step run signoff/vhm_top.toml --early build/flow/vhm_top/synth_scan.v --out build/ci/signoff/vhm_top.early
}

lanes="function_lane function_eco_lane bench_lane formal_lane flow_lane"
for lane in $lanes; do
  "$lane" >"build/ci/lane-$lane.out" 2>&1 &
done
wait
for lane in $lanes; do
  cat "build/ci/lane-$lane.out"
done

# Every one of the 25 steps must have reported, so a lane that dies early fails the run
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo
[ "$failed" -gt 0 ] && echo "failed steps: $(grep '^FAIL' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ $((passed + failed)) -ne 25 ] && echo "only $((passed + failed)) of the 25 steps reported"
[ "$failed" -eq 0 ] && [ "$passed" -eq 25 ]
