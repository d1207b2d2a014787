#!/usr/bin/env bash
# Scan shift simulation of a level

set -o pipefail
level=$1
netlist=$2
order=$3
engine_netlist=$4
engine_order=$5
work=${SCAN_SHIFT_WORK:-build/scan_work/shift_$level}
models=build/scan_work/models/asap7_cells.v

fail() {
  echo "$*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Check the inputs
case $level in
  engine) inputs=("$netlist" "$order"); options=() ;;
  top) inputs=("$netlist" "$order" "$engine_netlist" "$engine_order")
    options=(-DTOP --hierarchical scripts/scan_shift/engine_block.vlt) ;;
  *) fail "unknown level '$level'" ;;
esac
for file in "${inputs[@]}" scripts/scan_shift/scan_shift_tb.sv rtl/macros/fakeram_256x64.sv \
    rtl/macros/fakeram7_64x256.sv tests/models/ICGx2_ASAP7_75t_R.sv; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$work" "$(dirname $models)"

# Generate the cell models from the kit's Liberty
echo "scan shift: cell models"
CELL_MODELS=$models timeout 300 yosys -q -c scripts/scan_shift/cell_models.tcl > "$work/models.log" 2>&1 \
  || fail "cell model generation failed, see $work/models.log"

# Build the simulation. The C++ is compiled without optimization, because the
# build takes far longer than the few thousand cycles of shift. The top builds
# one model of the engine for its eight copies; a flat build did not finish in
# 15 minutes.
echo "scan shift: building $level from $netlist"
sources=("$netlist")
[ "$level" = top ] && sources+=("$engine_netlist")
timeout 900 verilator --binary --timing -j 8 --top-module scan_shift_tb -Mdir "$work/obj" \
  --output-split 5000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING --x-initial unique --x-assign unique "${options[@]}" \
  scripts/scan_shift/scan_shift_tb.sv "${sources[@]}" $models tests/models/ICGx2_ASAP7_75t_R.sv \
  rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x256.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "build failed, see $work/build.log"; }

# Shift from random start states. Verilator has no unknown value, so random
# initial contents stand in for X: a chain that is not fully flushed fails.
echo "scan shift: running"
timeout 600 "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 \
  +order="$order" +engine_order="$engine_order" 2>&1 | tee "$work/shift.log"
status=$?
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -qx "SCAN SHIFT PASS" "$work/shift.log" || fail "simulation did not pass"
