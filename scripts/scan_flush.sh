#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "scan flush error: $*"
  echo "SCAN FLUSH FAIL"
  exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/scan_flush.sh <level> <netlist> [<work directory>]"
level=$1
netlist=$(realpath -m "$2")
work=${3:+$(realpath -m "$3")}
cd "$(dirname "$0")/.."
work=${work:-build/$level/scan_flush}
limit=${SCAN_FLUSH_LIMIT:-1200}

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$work"
rm -f "$work"/{chains.txt,expected.txt,compile.log,flush.log,flush.vvp} "$work"/*_stub.v

# cell models
# the kit's models carry RVT names only, so each flavour gets a renamed copy
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources=()
for flavour in L R SL; do
  for file in $models/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v $models/empty.v scripts/scan_flush_cells.v; do
    [ -f "$file" ] || fail "no cell model $file"
    copy=$work/${flavour}_$(basename "$file")
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
    sources+=("$copy")
  done
done
if grep -q fakeregfile_64x64 "$netlist"; then
  sources+=(scripts/scan_flush_regfile.v)
fi

# expected chains
python3 scripts/scan_flush.py "$level" "$netlist" "$work" > "$work/expected.txt" 2>&1 || \
  fail "$(tail -1 "$work/expected.txt")"
sources+=($(find "$work" -name '*_stub.v'))
chains=$(wc -l < "$work/chains.txt")
longest=$(awk '$3 > longest {longest = $3} END {print longest}' "$work/chains.txt")

# simulation
start=$(date +%s)
iverilog -g2012 -o "$work/flush.vvp" -s scan_flush_tb -DLEVEL="$level" -DCHAINS="$chains" \
  -DDEPTH=$((longest + 256)) -DCHAIN_FILE="\"$work/chains.txt\"" \
  scripts/scan_flush_tb.v "${sources[@]}" "$netlist" > "$work/compile.log" 2>&1 || \
  fail "iverilog failed, see $work/compile.log"
timeout "$limit" vvp -n "$work/flush.vvp" > "$work/flush.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation exceeded $limit s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/flush.log"
echo "simulated in $(($(date +%s) - start)) s"

# verdict
grep "^scan flush" "$work/flush.log" | grep -v "^scan flush done"
grep -q "^scan flush error" "$work/flush.log" && fail "the bench stopped"
grep -q "^scan flush done" "$work/flush.log" || fail "the bench did not finish"
passed=$(grep -c "^scan flush chain .*: pass$" "$work/flush.log")
if [ "$passed" -eq "$chains" ]; then
  echo "SCAN FLUSH PASS"
else
  echo "$((chains - passed)) of $chains chains failed"
  echo "SCAN FLUSH FAIL"
  exit 1
fi
