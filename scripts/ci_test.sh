#!/usr/bin/env bash
# Runs the checks that every landing must pass, in three parallel groups, and prints a pass/fail count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

step() {
  local name="$1"
  shift
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.status"
  else
    echo fail > "build/ci/$name.status"
  fi
}

# Three groups run side by side; the bank's flow is the longest (about 13 minutes on 15 cores).
# FUNCTION: bench, coverage and mutants on the RTL
function_group() {
  step lock signoff lock
  step top_function signoff run signoff/bnc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_function -j 8
  step bank_bench signoff run signoff/bnc_bank.toml --only lock,design,bench --out build/ci/signoff_bank_bench -j 8
}

# BANK: through global placement, then its checks and the early sign-off of its constraints, side by side
bank_group() {
  step bank_flow make -f flow/flow.mk LEVEL=bnc_bank place
  step bank_checks make -f flow/flow.mk LEVEL=bnc_bank checks &
  local checks_pid=$!
  step floorplan_check python3 scripts/check_floorplan.py --level bnc_bank --stage place
  step bank_early signoff run signoff/bnc_bank.toml --early build/bnc_bank/place/place.odb --out build/ci/signoff_bank_early -j 4
  wait "$checks_pid"
}

# TOP: synthesis and the early sign-off of its constraints
top_group() {
  step top_synth make -f flow/flow.mk LEVEL=bnc_top synth
  step top_early signoff run signoff/bnc_top.toml --early build/bnc_top/synth/bnc_top.v --out build/ci/signoff_top_early -j 4
}

make -f flow/flow.mk macro-libs > build/ci/macro_libs.log 2>&1 || { cat build/ci/macro_libs.log; exit 1; }

function_group &
function_pid=$!
bank_group &
bank_pid=$!
top_group &
top_pid=$!
wait "$function_pid" "$bank_pid" "$top_pid"

passed=0
failed=0
for name in lock top_function bank_bench bank_flow bank_checks floorplan_check bank_early top_synth top_early; do
  status=$(cat "build/ci/$name.status" 2>/dev/null || echo fail)
  echo "=== $name: $status"
  tail -n 15 "build/ci/$name.log" 2>/dev/null
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
