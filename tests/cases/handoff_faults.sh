#!/usr/bin/env bash
# Hand-off collection on fake builds

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
build=$work/build
out=$work/handoff
missed=0

# Write every view of the six level folders that the sign-off configurations name
for entry in srf_bank:srf_bank:views srf_hub:srf_hub:views srf:srf_top:own_views; do
  level=${entry%%:*}
  rest=${entry#*:}
  base=${rest%%:*}
  views=${rest#*:}
  for folder in "$base" "${base}_revb"; do
    mkdir -p "$build/$folder/results" "$build/$folder/$views"
    for file in results/6_final.gds results/6_final.v results/6_final.spef "$views/$level.lef" \
      "$views/${level}_slow.lib" "$views/${level}_typ.lib" "$views/${level}_fast.lib"; do
      echo "$folder $file" > "$build/$folder/$file"
    done
  done
done

# Run the collection and compare its exit status and manifest with the expected ones
collect() {
  local name=$1 status=$2 manifest=$3
  echo "faults: $name"
  python3 "$root/scripts/handoff.py" --build "$build" --out "$out" > "$work/$name.log" 2>&1
  local actual=$?
  grep '^handoff: .*\(missing\|empty\)\|^HANDOFF' "$work/$name.log"
  if [ "$actual" -ne "$status" ]; then
    echo "faults: $name MISSED, exit status $actual where $status was due"
    missed=1
  elif [ "$manifest" = yes ] && [ ! -s "$out/MANIFEST.tsv" ]; then
    echo "faults: $name wrote no manifest"
    missed=1
  elif [ "$manifest" = no ] && [ -e "$out/MANIFEST.tsv" ]; then
    echo "faults: $name left a manifest behind"
    missed=1
  else
    echo "faults: $name gave exit status $status, as it must"
  fi
}

# Collect the complete tree, and check a row of its manifest
collect complete 0 yes
rows=$(($(wc -l < "$out/MANIFEST.tsv") - 1))
row=$(awk -F'\t' '$1 == "revb" && $2 == "srf_hub" && $4 == "fast" { print $5, $7 }' "$out/MANIFEST.tsv")
digest=$(sha256sum < "$build/srf_hub_revb/views/srf_hub_fast.lib" | cut -d' ' -f1)
if [ "$rows" -ne 54 ] || [ "$row" != "revb/srf_hub/srf_hub_fast.lib $digest" ]; then
  echo "faults: the manifest holds $rows rows where 54 were due, and '$row' for the hub's fast Liberty"
  missed=1
fi

# Take away one Liberty view of revision B
mv "$build/srf_hub_revb/views/srf_hub_fast.lib" "$work/srf_hub_fast.lib"
collect missing_view 1 no
grep -q 'srf_hub_revb/views/srf_hub_fast.lib is missing' "$work/missing_view.log" \
  || { echo "faults: missing_view did not name the file"; missed=1; }
mv "$work/srf_hub_fast.lib" "$build/srf_hub_revb/views/srf_hub_fast.lib"

# Empty the top's SPEF of revision A
: > "$build/srf_top/results/6_final.spef"
collect empty_view 1 no
grep -q 'srf_top/results/6_final.spef is empty' "$work/empty_view.log" \
  || { echo "faults: empty_view did not name the file"; missed=1; }

if [ "$missed" -ne 0 ]; then
  echo "HANDOFF_FAULTS FAIL"
  exit 1
fi
echo "HANDOFF_FAULTS PASS the collection failed on a missing and an empty view, and passed on the whole tree"
