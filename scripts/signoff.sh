#!/usr/bin/env bash
# Sign-off run: build every level to GDS, the kit update ECO levels included,
# run the signoff command on each, then the project's own checks and the
# hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh
mkdir -p build/signoff_run
jobs=${SIGNOFF_JOBS:-8}

# Engine: layout, views, sign-off
step "engine to GDS and views" make gds-engine
step "engine sign-off" signoff_pass_step build/signoff_run/engine.log run signoff/lre_engine.toml -j "$jobs"

# Top: layout and sign-off, which reads the engine's run
step "top to GDS" make gds-top
step "top sign-off" signoff_pass_step build/signoff_run/array.log run signoff/lre_array.toml -j "$jobs"

# Kit update ECO: its views, the engine's ECO and sign-off, then the top's, which
# reads the engine ECO's run
step "kit update views" make check-kit-eco
step "engine ECO to GDS and views" make eco-engine
step "engine ECO sign-off" signoff_pass_step build/signoff_run/engine_eco.log run signoff/lre_engine_eco.toml -j "$jobs"
step "top ECO to GDS" make eco-top
step "top ECO sign-off" signoff_pass_step build/signoff_run/array_eco.log run signoff/lre_array_eco.toml -j "$jobs"

# Own checks
for target in check-final-engine check-final-top flat-timing scan-shift-engine scan-shift-top \
    four-state-engine four-state-top check-banned; do
  step "$target" make "$target"
done

# Hand-off views of every level
step "views" make views

summary signoff
