#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Require a signoff verdict line that is not a failure
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    return 1
  fi
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log"
}

mkdir -p build/ci

# Sign-off groups that need only the sources
step "engine lock, design, bench, mutants" signoff_step build/ci/engine_bench.log \
  run signoff/lre_engine.toml --only lock,design,bench,mutants -j 12 --out build/signoff/ci_engine_bench
step "top lock, design, bench, mutants" signoff_step build/ci/array_bench.log \
  run signoff/lre_array.toml --only lock,design,bench,mutants -j 12 --out build/signoff/ci_array_bench

# Own tests of the engine
step "engine recovery ageing test" make test-engine

# Engine flow through global placement
step "engine flow through placement" make place-engine
step "engine early sign-off" signoff_step build/ci/engine_early.log \
  run signoff/lre_engine.toml --early build/lre_engine/4_place.odb -j 4 --out build/signoff/ci_engine_early

# Top synthesis and its early sign-off
step "top synthesis" make synth-top
step "top early sign-off" signoff_step build/ci/array_early.log \
  run signoff/lre_array.toml --early build/lre_array/synth.v -j 4 --out build/signoff/ci_array_early

# Floorplan and scan targets of the placed engine, and the check's own bad input
step "engine floorplan check" make check-floorplan-engine
step "floorplan check fails on a bad input" make check-floorplan-bad-input

echo "ci summary: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
