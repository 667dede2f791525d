#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

arguments=()
if [[ ${1:-} == --no-reset ]]; then
  arguments+=(+no_reset)
  shift
fi
if (( $# != 2 )); then
  echo "usage: scripts/reset_x_check.sh [--no-reset] TOP_NETLIST PARTITION_NETLIST" >&2
  exit 2
fi
top=$(realpath "$1")
partition=$(realpath "$2")
arguments+=(+reset_edges=${RESET_EDGES:-3} +idle_cycles=${IDLE_CYCLES:-200})

for netlist in "$top" "$partition"; do
  if [[ ! -s $netlist ]]; then
    echo "$netlist: no netlist"
    echo "RESET X FAIL"
    exit 1
  fi
done
if ! grep -qE '^module +pim_top\b' "$top" || ! grep -qE '^module +pim_partition\b' "$partition"; then
  echo "the netlists do not define pim_top and pim_partition"
  echo "RESET X FAIL"
  exit 1
fi

out=${GATES_DIR:-build/gates}/reset_x_check
mkdir -p "$out"
scripts/netlist_transcript_cells.sh "$out/cells"

# clock-to-output delay
# tree buffers have no delay in icarus, so a flop on a shallow leaf would change before a deeper one samples it;
# every flop and latch output waits 10 ps, and the clock gates none, since their output is a clock
for flavour in R L SL; do
  sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$out/cells/kit_SEQ_${flavour}.v" \
    > "$out/cells/kit_SEQ_delayed_${flavour}.v"
  registers=$(grep -cE '^module +(DFF|SDF|DHL|DLL)' "$out/cells/kit_SEQ_delayed_${flavour}.v" || true)
  delayed=$(grep -cE '^\s*buf #0\.01 ' "$out/cells/kit_SEQ_delayed_${flavour}.v" || true)
  if (( registers == 0 || delayed != registers )); then
    echo "kit_SEQ_${flavour}.v: $delayed of $registers register outputs delayed"
    echo "RESET X FAIL"
    exit 1
  fi
done

# the kit's own models, sequential primitives included, so every flop starts unknown
design=("$top" "$partition" model/fakeregfile_64x64.sv)
for flavour in R L SL; do
  for group in AO OA INVBUF SIMPLE SEQ_delayed PHYSICAL; do
    design+=("$out/cells/kit_${group}_${flavour}.v")
  done
done

start=$SECONDS
if ! iverilog -g2012 -o "$out/sim.vvp" -s reset_x_check_tb scripts/reset_x_check_tb.sv "${design[@]}" \
    > "$out/build.log" 2>&1; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$out/build.log" | tail -20
  echo "RESET X FAIL: the simulation does not build"
  exit 1
fi
built=$(( SECONDS - start ))

status=0
timeout "${RESET_X_SECONDS:-1800}" vvp -n "$out/sim.vvp" "${arguments[@]}" > "$out/run.log" 2>&1 || status=$?
grep -vE '^(VCD|\*\*)' "$out/run.log" | grep -v 'RESET X' || true
echo "build $built s, simulation $(( SECONDS - start - built )) s"
if (( status )); then
  echo "RESET X FAIL: the simulation ended with status $status"
  exit 1
fi
verdict=$(grep -E '^RESET X (PASS|FAIL)$' "$out/run.log" | tail -1 || true)
if [[ $verdict != "RESET X PASS" ]]; then
  echo "RESET X FAIL"
  exit 1
fi
echo "RESET X PASS"
