#!/bin/bash
# Stream a level's final DEF to GDS with the kit's cell layouts
# Usage: scripts/gds.sh LEVEL BUILD_DIR [MORE_GDS...]
set -euo pipefail
level=$1
build=$2
shift 2
kit=$FLOW_HOME/platforms/asap7

# Add SLVT, which the top's repair may use, when the layout holds such a cell
flavors="L R"
if grep -q '_ASAP7_75t_SL ' "$build/6_final.def"; then
  flavors="L R SL"
fi

# Layer technology with the LEF paths that the DEF needs, in the build folder
lefs=("$kit/lef/asap7_tech_1x_201209.lef")
for flavor in $flavors; do
  lefs+=("$kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef")
done
lefs+=("$kit/lef/fakeram_256x64.lef" "$kit/lef/fakeram7_64x256.lef")
if [ "$level" = lre_array ]; then
  lefs+=("$PWD/build/lre_engine/views/lre_engine.lef")
fi
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$kit/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$PWD/$build"

# Merge; the kit's memories have no layout and stay empty cells
cells="$*"
for flavor in $flavors; do
  cells="$kit/gds/asap7sc7p5t_28_${flavor}_220121a.gds $cells"
done
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$level" -rd in_def="$PWD/$build/6_final.def" -rd in_files="$cells" \
  -rd seal_file="" -rd out_file="$PWD/$build/6_final.gds" -rd tech_file="$PWD/$build/klayout.lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/6_final.gds"
