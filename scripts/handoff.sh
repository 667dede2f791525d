#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

root=${HANDOFF_ROOT:-build}
out=${HANDOFF_OUT:-$root/handoff}
revisions=${HANDOFF_REVISIONS:-base eco}
partition_signoff=$root/${PARTITION_SIGNOFF:-signoff/pim_partition}
top_signoff=$root/${TOP_SIGNOFF:-signoff/pim_top}
top_parasitics=$root/${TOP_PARASITICS:-signoff/pim_top}
eco_signoff=$root/${ECO_SIGNOFF:-signoff/pim_partition_eco}
corners=(SS TT FF)

sources=()
targets=()
add() {
  sources+=("$1")
  targets+=("$2")
}

# layout from the flow's folder, netlists and parasitics from the level's sign-off run
add_level() {
  local folder=$out/$1/$2 level=$2 build=$3 signoff=$4 parasitics=$5
  add "$build/final.odb" "$folder/final.odb"
  add "$build/final.gds" "$folder/final.gds"
  add "$signoff/layout/final.v" "$folder/$level.v"
  add "$signoff/layout/final.pg.v" "$folder/$level.pg.v"
  add "$signoff/report.json" "$folder/signoff_report.json"
  for corner in "${corners[@]}"; do
    add "$parasitics/parasitics/$corner.spef" "$folder/${level}_$corner.spef"
  done
  for mode in func shift; do
    add "constraints/$level.$mode.sdc" "$folder/$level.$mode.sdc"
  done
}

add_partition_views() {
  local folder=$out/$1/pim_partition abstract=$2 views=$3
  add "$abstract" "$folder/pim_partition.lef"
  for corner in "${corners[@]}"; do
    add "$views/pim_partition_$corner.lib" "$folder/pim_partition_$corner.lib"
    add "$views/pim_partition_$corner.latency" "$folder/pim_partition_$corner.latency"
  done
}

for revision in $revisions; do
  case $revision in
    base)
      add_level base pim_partition "$root/pim_partition" "$partition_signoff" "$partition_signoff"
      add_partition_views base "$root/pim_partition/views/pim_partition.lef" "$root/pim_partition/views"
      add_level base pim_top "$root/pim_top" "$top_signoff" "$top_parasitics"
      ;;
    eco)
      # the ECO keeps the base partition's pins and outline, so its abstract is the base's
      add_level eco pim_partition "$root/pim_partition_eco" "$eco_signoff" "$eco_signoff"
      add_partition_views eco "$root/pim_partition/views/pim_partition.lef" "$root/pim_partition_eco/views"
      add flow/eco_function.tcl "$out/eco/eco_function.tcl"
      for patch in eco/*.patch; do
        add "$patch" "$out/eco/$(basename "$patch")"
      done
      ;;
    *)
      echo "HANDOFF FAIL: unknown revision $revision (base or eco)"
      exit 1
      ;;
  esac
done

# every input first, so a partial hand-off is never written
missing=0
for index in "${!sources[@]}"; do
  if [[ ! -f ${sources[index]} ]]; then
    echo "handoff: missing ${sources[index]} (for ${targets[index]#"$out"/})"
    missing=$((missing + 1))
  fi
done
if ((missing > 0)); then
  echo "HANDOFF FAIL: $missing of ${#sources[@]} inputs missing, nothing copied"
  exit 1
fi

commit=$(git rev-parse HEAD)
[[ -z $(git status --porcelain --untracked-files=no) ]] || commit="$commit with uncommitted changes"
for revision in $revisions; do
  rm -rf "${out:?}/$revision"
done
for index in "${!sources[@]}"; do
  mkdir -p "$(dirname "${targets[index]}")"
  cp "${sources[index]}" "${targets[index]}"
done

for revision in $revisions; do
  {
    echo "# $revision revision from the sources of $commit, $(date -u +%FT%TZ)"
    (cd "$out/$revision" && find . -type f ! -name MANIFEST | sort | xargs md5sum)
  } > "$out/$revision/MANIFEST"
done
echo "HANDOFF PASS: ${#sources[@]} files for $revisions in $out"
