#!/usr/bin/env bash
# Sign-off run: build both levels to GDS, run the signoff command on each,
# then the project's own checks at both levels
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh
mkdir -p build/signoff_run
jobs=${SIGNOFF_JOBS:-8}

# Engine: layout, views, sign-off
step "engine to GDS and views" make gds-engine
step "engine sign-off" signoff_step build/signoff_run/engine.log run signoff/lre_engine.toml -j "$jobs"

# Top: layout and sign-off, which reads the engine's run
step "top to GDS" make gds-top
step "top sign-off" signoff_step build/signoff_run/array.log run signoff/lre_array.toml -j "$jobs"

# Own checks at both levels
for target in check-final-engine check-final-top flat-timing scan-shift-engine scan-shift-top \
    four-state-engine four-state-top; do
  step "$target" make "$target"
done

summary signoff
