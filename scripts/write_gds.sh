#!/usr/bin/env bash
# streams build/LEVEL/final.def to build/LEVEL/final.gds with the kit's cell layouts and, at the top, the partition's
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
build=${BUILD_DIR:-build/$level}
platform=$FLOW_HOME/platforms/asap7
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
layouts=()
for tag in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
  layouts+=("$platform/gds/asap7sc7p5t_28_${tag}_220121a.gds")
done
if [[ $level == pim_top ]]; then
  lefs+=(build/pim_partition/views/pim_partition.lef)
  layouts+=(build/pim_partition/final.gds)
else
  lefs+=("$platform/lef/fakeregfile_64x64.lef")
fi

# the technology file names its LEF files relative to the DEF's folder, and a wrong path loses every via silently
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

# the register files are black boxes with no layout
GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name="$level" -rd in_def="$build/final.def" \
  -rd in_files="${layouts[*]}" -rd seal_file="" -rd out_file="$build/final.new.gds" \
  -rd tech_file="$build/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" > "$build/gds.log" 2>&1 || {
  tail -20 "$build/gds.log"
  exit 1
}
if grep -q "ERROR\|WARNING.*not found\|could not" "$build/gds.log"; then
  grep "ERROR\|WARNING.*not found\|could not" "$build/gds.log" | head
  exit 1
fi
mv "$build/final.new.gds" "$build/final.gds"
echo "$build/final.gds written"
