#!/bin/bash
# Flat timing of the array

# Run from the project's root:
#   scripts/flat_timing.sh [--setup-limit PS] [--hold-limit PS] [--modes "func shift"] [--corners "ss ff"]
set -o pipefail
setup_limit=0
hold_limit=0
modes="func shift"
corners="ss ff"
while [ $# -gt 0 ]; do
  case $1 in
    --setup-limit) setup_limit=$2; shift 2 ;;
    --hold-limit) hold_limit=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    *) echo "flat_timing: unknown argument $1"; echo "FLAT TIMING FAIL"; exit 2 ;;
  esac
done

# Check the limits, each the negative slack in ps that may stand
for limit in "$setup_limit" "$hold_limit"; do
  if ! [[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "flat_timing: limit $limit is not a number of ps"
    echo "FLAT TIMING FAIL"
    exit 2
  fi
done
command -v sta > /dev/null || { echo "flat_timing: sta is not installed"; echo "FLAT TIMING FAIL"; exit 1; }

output=${FLAT_OUTPUT:-build/checks_work/flat}
mkdir -p $output

# Run the modes of one corner side by side, four threads each
failed=0
for corner in $corners; do
  for mode in $modes; do
    echo "flat_timing: starting $mode at $corner"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SETUP_LIMIT_PS=$setup_limit FLAT_HOLD_LIMIT_PS=$hold_limit \
      timeout 10800 sta -no_init -exit scripts/flat_timing.tcl > $output/${mode}_$corner.log 2>&1 &
  done
  wait

  # Judge each session by its own last line
  for mode in $modes; do
    grep '^flat_timing: ' $output/${mode}_$corner.log | grep -v ' s, '
    if [ "$(grep '^flat_timing: ' $output/${mode}_$corner.log | tail -n 1)" != "flat_timing: $mode $corner PASS" ]; then
      echo "flat_timing: $mode at $corner did not pass, see $output/${mode}_$corner.log"
      grep '^Error' $output/${mode}_$corner.log | tail -n 3
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
