#!/usr/bin/env bash
# Four-state reset simulation of a level

set -o pipefail
level=$1
rtl=${2:-rtl}
work=build/scan_work/four_state_$level

fail() {
  echo "$*"
  echo "FOUR STATE FAIL"
  exit 1
}

# Take the level's RTL files from its design description, in the folder given
case $level in
  engine) design=designs/lre_engine.json; defines=() ;;
  top) design=design.json; defines=(-DTOP) ;;
  *) fail "unknown level '$level'" ;;
esac
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "cannot read the file list of $design"
sources=()
for file in $files; do
  sources+=("$rtl/${file#rtl/}")
done
sources+=(rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x256.sv tests/models/ICGx2_ASAP7_75t_R.sv)
for file in scripts/four_state/four_state_tb.sv "${sources[@]}"; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$work"

# Compile. Icarus notes that some always_comb blocks become sensitive to a
# whole array; that changes no result, so those notes stay in the log only.
echo "four state: compiling $level from $rtl"
if ! timeout 300 iverilog -g2012 "${defines[@]}" -s four_state_tb -o "$work/sim.vvp" \
    scripts/four_state/four_state_tb.sv "${sources[@]}" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/compile.log" | head -20
  echo "lines with errors: $(grep -o '^[^:]*:[0-9]*: error' "$work/compile.log" | cut -d: -f1,2 | uniq | tr '\n' ' ')"
  fail "Icarus cannot read the RTL of $level, see $work/compile.log"
fi

# Simulate
echo "four state: simulating"
timeout 300 vvp -n "$work/sim.vvp" 2>&1 | tee "$work/four_state.log"
status=$?
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -qx "FOUR STATE PASS" "$work/four_state.log" || fail "simulation did not pass"
