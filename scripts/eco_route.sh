#!/usr/bin/env bash
# Route an ECO level's changed nets. The router can stop with DRT-1231 on a pin
# among the frozen wires; its net is then routed too, in a new attempt.
# Usage: [ECO_ROUND=N] scripts/eco_route.sh LEVEL [ATTEMPTS]
set -uo pipefail
level=$1
attempts=${2:-6}
round=${ECO_ROUND:-1}
build=build/$level
access=$build/reports/eco_access_$round.txt
: > "$access"

for attempt in $(seq 1 "$attempts"); do
  log=$build/eco_route_${round}_$attempt.log
  echo "eco_route: round $round, attempt $attempt of $attempts, log $log"
  ECO_ROUND=$round LEVEL=$level STAGE=eco_route ${OPENROAD:-openroad} -no_init -exit flow/stages/run.tcl 2>&1 | tee "$log"
  if [ "${PIPESTATUS[0]}" -eq 0 ]; then
    echo "eco_route: routed in attempt $attempt"
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    echo "eco_route: attempt $attempt failed"
    exit 1
  fi
  echo "$pin" >> "$access"
  echo "eco_route: attempt $attempt stopped at DRT-1231 on $pin"
done
echo "eco_route: no route after $attempts attempts"
exit 1
