#!/usr/bin/env bash
# Runs the checks that every landing must pass and prints a pass/fail count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
  fi
  tail -n 25 "build/ci/$name.log"
}

# FUNCTION
step lock signoff lock
step bank_bench signoff run signoff/bnc_bank.toml --only lock,design,bench --out build/ci/signoff_bank_bench -j 8
step top_bench signoff run signoff/bnc_top.toml --only lock,design,bench,mutants --out build/ci/signoff_top_bench -j 8

# FLOW THROUGH GLOBAL PLACEMENT
step bank_flow make -f flow/flow.mk LEVEL=bnc_bank ci-flow
step floorplan_check python3 scripts/check_floorplan.py bnc_bank
step top_synth make -f flow/flow.mk LEVEL=bnc_top synth

# CONSTRAINTS BEFORE ROUTING
step bank_early signoff run signoff/bnc_bank.toml --early build/bnc_bank/place/place.odb --out build/ci/signoff_bank_early -j 8
step top_early signoff run signoff/bnc_top.toml --early build/bnc_top/synth/bnc_top.v --out build/ci/signoff_top_early -j 8

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
