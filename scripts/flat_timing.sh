#!/bin/bash
set -u

top_out=${TOP_OUT:-build/signoff/pim_top}
partition_out=${PARTITION_OUT:-build/signoff/pim_partition}
top_netlist=${TOP_NETLIST:-$top_out/layout/final.v}
partition_netlist=${PARTITION_NETLIST:-$partition_out/layout/final.v}
views=${VIEWS_DIR:-}
out=${OUT_DIR:-build/checks/flat}
corners=${CORNERS:-SS FF}
modes=${MODES:-func shift}
jobs=${JOBS:-2}
limit=${TIME_LIMIT:-3600}

fail() {
  echo "error: $*"
  echo "FLAT_TIMING FAIL"
  exit 1
}

# inputs
missing=""
for file in "$top_netlist" "$partition_netlist" scripts/flat_timing.tcl; do
  [ -f "$file" ] || missing="$missing $file"
done
for mode in $modes; do
  [ -f "constraints/pim_top.$mode.sdc" ] || missing="$missing constraints/pim_top.$mode.sdc"
done
for corner in $corners; do
  # placed netlists carry no parasitics, and only NO_SPEF=1 runs without them
  if [ "${NO_SPEF:-0}" != 1 ]; then
    for file in "$top_out/parasitics/$corner.spef" "$partition_out/parasitics/$corner.spef"; do
      [ -f "$file" ] || missing="$missing $file"
    done
  fi
  if [ -n "$views" ]; then
    [ -f "$views/pim_partition_$corner.lib" ] || missing="$missing $views/pim_partition_$corner.lib"
  fi
done
[ -z "$missing" ] || fail "missing input:$missing"
command -v sta > /dev/null || fail "sta is not installed"

# the flat sessions read the top's parasitics with each crossing net joined to the partition's half of it
# (scripts/flat_spef_stitch.py), and the partition's netlist and parasitics under the names that this needs
if [ "${NO_SPEF:-0}" != 1 ]; then
  mkdir -p "$out/spef"
  for corner in $corners; do
    python3 scripts/flat_spef_stitch.py "$top_out/parasitics/$corner.spef" "$partition_out/parasitics/$corner.spef" \
      "$out/spef/top_$corner.spef" "$out/spef/partition_$corner.spef" \
      --netlist "$partition_netlist" "$out/spef/partition.v" > "$out/spef/$corner.log" 2>&1 ||
      { cat "$out/spef/$corner.log"; fail "joining the $corner parasitics failed"; }
    cat "$out/spef/$corner.log"
  done
  partition_netlist=$out/spef/partition.v
fi

# one sta session for each corner, mode and partition model
session() {
  local kind=$1 corner=$2 mode=$3
  local dir=$out/$kind/${mode}_$corner
  mkdir -p "$dir"
  local variables=(CORNER=$corner MODE=$mode REPORT_DIR=$dir TOP_NETLIST=$top_netlist)
  if [ "$kind" = flat ]; then
    variables+=(PARTITION_NETLIST=$partition_netlist)
    if [ "${NO_SPEF:-0}" != 1 ]; then
      variables+=(TOP_SPEF=$out/spef/top_$corner.spef PARTITION_SPEF=$out/spef/partition_$corner.spef)
    fi
  else
    if [ "${NO_SPEF:-0}" != 1 ]; then
      variables+=(TOP_SPEF=$top_out/parasitics/$corner.spef)
    fi
    variables+=(PARTITION_LIB=$views/pim_partition_$corner.lib)
  fi
  local start=$(date +%s)
  env -u PARTITION_NETLIST -u PARTITION_SPEF -u PARTITION_LIB -u TOP_SPEF "${variables[@]}" \
    timeout "$limit" sta -no_init -exit scripts/flat_timing.tcl > "$dir/sta.log" 2>&1
  echo $? > "$dir/status"
  echo $(($(date +%s) - start)) > "$dir/seconds"
}

kinds=flat
[ -n "$views" ] && kinds="flat view"
rm -rf "$out/flat" "$out/view"
for kind in $kinds; do
  for corner in $corners; do
    for mode in $modes; do
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
      session $kind $corner $mode &
    done
  done
done
wait

# results
declare -A slack=() clocks=() slew=()
failed=0
for kind in $kinds; do
  for corner in $corners; do
    for mode in $modes; do
      dir=$out/$kind/${mode}_$corner
      status=$(cat "$dir/status" 2> /dev/null || echo missing)
      if [ "$status" != 0 ] || ! grep -q "^SESSION DONE$" "$dir/sta.log"; then
        echo "error: the $kind session of $mode at $corner ended with status $status, see $dir/sta.log"
        grep -m 3 -i "error" "$dir/sta.log"
        failed=1
        continue
      fi
      if grep -q "not found" "$dir/sta.log"; then
        echo "error: a name in the $kind session of $mode at $corner matches nothing, see $dir/sta.log"
        grep -m 3 "not found" "$dir/sta.log"
        failed=1
      fi
      if [ "$kind" = flat ] && [ "${NO_SPEF:-0}" != 1 ]; then
        partial=$(sed -n 's/^Found \([0-9]*\) partially unannotated drivers\.$/\1/p' "$dir/sta.log")
        if [ -z "$partial" ]; then
          echo "error: no parasitic annotation report in $dir/sta.log"
          failed=1
        elif [ "$partial" != 0 ]; then
          echo "error: $partial drivers in the $kind session of $mode at $corner are partially annotated"
          failed=1
        fi
      fi
      read -r tag count worst load rest < <(grep "^SLEW " "$dir/sta.log")
      if [ "${tag:-}" != SLEW ] || [ -n "$rest" ] || ! [[ "$count" =~ ^[0-9]+$ ]] ||
        ! [[ "$worst" =~ ^(-?[0-9.]+|none)$ ]]; then
        echo "error: no slew line for joined nets in $dir/sta.log"
        failed=1
      else
        slew[$kind,$mode,$corner]="$count $worst $load"
      fi
      while read -r tag clock check value rest; do
        if [ "$tag" != RESULT ] || [ -n "$rest" ] || ! [[ "$value" =~ ^(-?[0-9.]+(e-?[0-9]+)?|none)$ ]]; then
          echo "error: unparsed line in $dir/sta.log: $tag $clock $check $value $rest"
          failed=1
          continue
        fi
        slack[$kind,$mode,$corner,$clock,$check]=$value
        clocks[$clock]=1
      done < <(grep "^RESULT" "$dir/sta.log")
    done
  done
done
[ ${#clocks[@]} -gt 0 ] || failed=1

judge() {
  local mode=$1 corner=$2 check=$3 value=$4
  [ "$value" = none ] && { echo "no paths"; return; }
  # setup is signed off at SS only, hold at every corner
  if [ "$check" = setup ] && [ "$corner" != SS ]; then
    echo "-"
  elif awk -v slack="$value" 'BEGIN { exit !(slack >= 0) }'; then
    echo pass
  else
    echo FAIL
  fi
}

shown() {
  if [ -z "$1" ]; then
    echo -
  elif [ "$1" = none ]; then
    echo none
  else
    printf %.1f "$1"
  fi
}

echo "flat timing of pim_top with eight pim_partition netlists (slack in ps)"
if [ "${NO_SPEF:-0}" = 1 ]; then
  echo "no parasitics read: wire delays are zero"
fi
printf "%-6s %-6s %-9s %-6s %10s %10s %10s %s\n" mode corner clock check flat view difference verdict
for mode in $modes; do
  for corner in $corners; do
    for clock in $(printf "%s\n" "${!clocks[@]}" | sort); do
      for check in setup hold; do
        flat=${slack[flat,$mode,$corner,$clock,$check]:-}
        if [ -z "$flat" ]; then
          echo "error: no $check result for $clock in $mode at $corner"
          failed=1
          continue
        fi
        view=${slack[view,$mode,$corner,$clock,$check]:-}
        difference=""
        if [ -n "$view" ] && [ "$view" != none ] && [ "$flat" != none ]; then
          difference=$(awk -v a="$flat" -v b="$view" 'BEGIN { printf "%.1f", a - b }')
        fi
        verdict=$(judge $mode $corner $check $flat)
        [ "$verdict" = FAIL ] && failed=1
        printf "%-6s %-6s %-9s %-6s %10s %10s %10s %s\n" $mode $corner $clock $check \
          "$(shown "$flat")" "$(shown "$view")" "${difference:--}" "$verdict"
      done
    done
  done
done

echo
echo "load pins of joined nets over their slew limit (count, worst slack in ps)"
printf "%-6s %-6s %6s %10s %6s %10s %-7s %s\n" mode corner flat worst view worst verdict "worst flat pin"
for mode in $modes; do
  for corner in $corners; do
    read -r count worst load <<< "${slew[flat,$mode,$corner]:-- - -}"
    read -r view_count view_worst _ <<< "${slew[view,$mode,$corner]:-- - -}"
    verdict=FAIL
    [ "$count" = 0 ] && verdict=pass
    [ $verdict = FAIL ] && failed=1
    [ "$worst" = - ] || worst=$(shown "$worst")
    [ "$view_worst" = - ] || view_worst=$(shown "$view_worst")
    printf "%-6s %-6s %6s %10s %6s %10s %-7s %s\n" $mode $corner "$count" "$worst" "$view_count" "$view_worst" \
      $verdict "$load"
  done
done

echo
printf "%-6s %-6s %-6s %8s\n" model mode corner seconds
for kind in $kinds; do
  for corner in $corners; do
    for mode in $modes; do
      printf "%-6s %-6s %-6s %8s\n" $kind $mode $corner "$(cat "$out/$kind/${mode}_$corner/seconds" 2> /dev/null)"
    done
  done
done
echo "ten worst paths of each clock: $out/flat/MODE_CORNER/{setup,hold}_{worst,paths}.txt"
echo "load pins of joined nets over their slew limit: $out/flat/MODE_CORNER/slew_joined.txt"

if [ $failed != 0 ]; then
  echo "FLAT_TIMING FAIL"
  exit 1
fi
echo "FLAT_TIMING PASS"
