#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if (( $# != 2 )); then
  echo "usage: scripts/netlist_transcript.sh TOP_NETLIST PARTITION_NETLIST" >&2
  exit 2
fi
top=$(realpath "$1")
partition=$(realpath "$2")

for netlist in "$top" "$partition"; do
  if [[ ! -s $netlist ]]; then
    echo "$netlist: no netlist"
    echo "TRANSCRIPT FAIL"
    exit 1
  fi
done
if ! grep -qE '^module +pim_top\b' "$top"; then
  echo "$top: no module pim_top"
  echo "TRANSCRIPT FAIL"
  exit 1
fi
if ! grep -qE '^module +pim_partition\b' "$partition"; then
  echo "$partition: no module pim_partition"
  echo "TRANSCRIPT FAIL"
  exit 1
fi

out=${GATES_DIR:-build/gates}/netlist_transcript
mkdir -p "$out"
scripts/netlist_transcript_cells.sh "$out/cells"

design=("$top" "$partition" model/fakeregfile_64x64.sv "$out/cells/sequential_two_state.sv")
for flavour in R L SL; do
  for group in AO OA INVBUF SIMPLE PHYSICAL; do
    design+=("$out/cells/kit_${group}_${flavour}.v")
  done
done

# bench on the netlist
start=$SECONDS
status=0
TRANSCRIPT_DIR=$out/runs TRANSCRIPT_JOBS=${GATES_JOBS:-3} scripts/transcript.sh "${design[@]}" || status=$?
elapsed=$(( SECONDS - start ))
build=$(grep -oE 'Walltime [0-9.]+ s' "$out/runs/build.log" 2>/dev/null | awk '{ printf "%d", $2 }' || true)
longest=$(cat "$out"/runs/*.log 2>/dev/null | grep -oE 'walltime [0-9.]+ s' | awk '$2 > most { most = $2 } END { printf "%.1f", most }' || true)
echo "build ${build:-?} s, longest run $longest s, build and runs $elapsed s"

# return to dependent request
for run in chain release; do
  figure=$(grep -E "^FIGURE ${run}_return_to_request_cycles_max " "$out/runs/$run.log" 2>/dev/null | awk '{ print $3 }' || true)
  links=$(grep -E '^[0-9]+ links checked' "$out/runs/$run.log" 2>/dev/null || true)
  if [[ -z $figure || -z $links ]]; then
    echo "$run: no return-to-request figure"
    status=1
    continue
  fi
  echo "$run: return to dependent request $figure cycles, limit 8 ($links)"
  if (( figure > 8 )); then
    status=1
  fi
done

if (( status )); then
  echo "NETLIST TRANSCRIPT FAIL"
  exit 1
fi
echo "NETLIST TRANSCRIPT PASS"
