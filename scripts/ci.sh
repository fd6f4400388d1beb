#!/bin/bash
# The checks of every landing, one step each; ends with the count of passed and failed steps.
cd "$(dirname "$0")/.."
levels="vhm_bank vhm_ray vhm_top"
function_checks="${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  mkdir -p build/ci
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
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

# Reference model
step model-tests python3 -m unittest discover -s tests -p 'test_*.py'

# Function: lock, design rules, the bench, mutants and coverage at every level
for level in $levels; do
  step "function-$level" signoff_step run "signoff/$level.toml" --only "$function_checks" --out "build/ci/signoff/$level.function"
done

# The same on revision 2, whose RTL make rev2-rtl writes
step rev2-rtl make rev2-rtl
for level in $levels; do
  step "function-$level-eco" signoff_step run "signoff/${level}_eco.toml" --only "$function_checks" --out "build/ci/signoff/${level}_eco.function"
done

# Listed bench misses still fail on their own checks and keep their rows
step bench-listed make bench-listed

# The project's own sign-off scripts fail on their bad inputs
step checks-bad make checks-bad

# A patch that would not apply to the frozen RTL exactly is refused
step rev2-rtl-rejects make rev2-rtl-rejects

# The ECO patch's own equivalence check rejects a netlist that differs
step eco-rejects make eco-rejects

# Revision 2 bench: its runs and the base runs on its RTL, its listed misses, and its checks on
# the revision 1 RTL, where each must fail
step bench-rev2 make bench-rev2
step bench-rev2-listed make bench-rev2-listed
step bench-rev2-bad make bench-rev2-bad

# Proofs on the BANK of both revisions: order through the probe pipeline, the flush against a full
# window's allocation, the LRU engine, the eviction buffer and the marker counters, and the broken
# copies that they must reject
step formal make formal
step formal-bad make formal-bad

# Documents parse cleanly
step docs python3 scripts/check_docs.py doc

# The main partition through global placement, with its floorplan, scan and timing checks
step flow-bank make ci-flow

# Constraints and taps before routing: the placed BANK, and RAY and the top as synthesized with
# their scan flops, which the shift mode's constraints name
step early-vhm_bank signoff_step run signoff/vhm_bank.toml --early build/flow/vhm_bank/global.odb --out build/ci/signoff/vhm_bank.early
step synth-ray make synth-ray
step early-vhm_ray signoff_step run signoff/vhm_ray.toml --early build/flow/vhm_ray/synth_scan.v --out build/ci/signoff/vhm_ray.early
# The top reads views of RAY's floorplan and the BANK's global placement, so that CI routes neither
step floorplan-ray make floorplan-ray
step synth-top make synth-top RAY_VIEW_DB=build/flow/vhm_ray/results/asap7/vhm_ray/base/2_floorplan.odb \
  BANK_VIEW_DB=build/flow/vhm_bank/global.odb
step early-vhm_top signoff_step run signoff/vhm_top.toml --early build/flow/vhm_top/synth_scan.v --out build/ci/signoff/vhm_top.early

echo
[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
