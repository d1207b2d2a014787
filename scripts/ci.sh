#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

mkdir -p build/ci

# Sign-off groups that need only the sources
step "engine lock, design, bench, mutants" signoff_step build/ci/engine_bench.log \
  run signoff/lre_engine.toml --only lock,design,bench,mutants -j 12 --out build/signoff/ci_engine_bench
step "top lock, design, bench, mutants" signoff_step build/ci/array_bench.log \
  run signoff/lre_array.toml --only lock,design,bench,mutants -j 12 --out build/signoff/ci_array_bench

# Coverage of the RTL by the benches, at both levels
step "engine coverage" signoff_step build/ci/engine_coverage.log \
  run signoff/lre_engine.toml --only coverage -j 6 --out build/signoff/ci_engine_coverage
step "top coverage" signoff_step build/ci/array_coverage.log \
  run signoff/lre_array.toml --only coverage -j 6 --out build/signoff/ci_array_coverage

# Own tests of the engine and the timebase
step "engine recovery ageing test" make test-engine
step "timebase test past 2^23 ticks" make test-timebase

# Decoder against its RTL before the field-step change, and the comparison's own bad input
step "decoder against its earlier RTL" make test-decoder-equivalence
step "decoder comparison fails on a bad input" make check-decoder-equivalence-bad-input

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

summary ci
