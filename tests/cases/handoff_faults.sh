#!/usr/bin/env bash
# Hand-off collection on fake builds

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
build=$work/build
out=$work/handoff
missed=0

# Judge one run by its exit status and a line that its log must hold
judge() {
  local name=$1 status=$2 actual=$3 text=$4 log=$5
  if [ "$actual" -ne "$status" ]; then
    echo "faults: $name MISSED, exit status $actual where $status was due"
    missed=1
  elif ! grep -q -- "$text" "$log"; then
    echo "faults: $name MISSED, no '$text' in its log"
    missed=1
  else
    echo "faults: $name gave exit status $status, as it must"
  fi
}

# Write the plain constraints of a routed partition and check copies with
# faults against them: a sourced script, a budget 1 ps off, a lost budget,
# and the slow corner's file read at the fast corner
routed() {
  local folder=$1
  local level
  level=$(basename "$folder")
  case $level in
    srf_bank | srf_hub) ;;
    *) echo "faults: $folder is not a partition's build folder"; echo "HANDOFF_FAULTS FAIL could not run"; exit 2 ;;
  esac
  # Sign-off's extraction of the level, as the hand-off takes it
  local extraction
  extraction=$(dirname "$folder")/signoff/${level}_rc/parasitics
  for file in "$folder/results/6_final.odb" "$extraction/SS.spef" "$extraction/FF.spef"; do
    if [ ! -s "$file" ]; then
      echo "faults: $file is missing or empty"
      echo "HANDOFF_FAULTS FAIL could not run"
      exit 2
    fi
  done
  cd "$root" || exit 2
  export SRF_HANDOFF_ODB=$folder/results/6_final.odb
  local plain=$work/${level}_func
  local -A tags=([slow]=SS [fast]=FF)

  # Write the slow and fast files, which must pass
  for corner in slow fast; do
    echo "faults: writing the $corner constraints of $level"
    SRF_HANDOFF_CORNER=$corner SRF_HANDOFF_OUT=${plain}_$corner.sdc SRF_HANDOFF_SDC=constraints/$level.sdc \
      SRF_HANDOFF_SPEF=$extraction/${tags[$corner]}.spef \
      openroad -exit -no_init -no_splash -threads 2 scripts/handoff_sdc.tcl > "$work/write_$corner.log" 2>&1
    judge "write_$corner" 0 $? "HANDOFF_SDC PASS" "$work/write_$corner.log"
    grep '^HANDOFF_SDC' "$work/write_$corner.log"
  done
  if [ "$missed" -ne 0 ]; then
    echo "HANDOFF_FAULTS FAIL the plain constraints of $level were not written"
    exit 1
  fi

  # Make the faulty copies of the slow file
  local good=${plain}_slow.sdc
  { head -n 4 "$good"; echo "source /opt/signoff/sdc.tcl"; tail -n +5 "$good"; } > "$work/sourced.sdc"
  awk '!done && /^set_input_delay .* -max / { $2 = sprintf("%.4f", $2 + 1); done = 1 } { print }' \
    "$good" > "$work/budget.sdc"
  awk '!done && /^set_output_delay .* -max / { done = 1; next } { print }' "$good" > "$work/dropped.sdc"
  cp "$good" "$work/corner.sdc"

  # Check each copy against the original figures of its corner
  for entry in sourced:slow:"reads a script" budget:slow:"slacks differ" dropped:slow:"ports_setup is" \
    corner:fast:"slacks differ"; do
    local name=${entry%%:*} rest=${entry#*:}
    local corner=${rest%%:*} text=${rest#*:}
    echo "faults: checking $name.sdc at the $corner corner"
    SRF_HANDOFF_STEP=check SRF_HANDOFF_CORNER=$corner SRF_HANDOFF_OUT=$work/$name.sdc \
      SRF_HANDOFF_REFERENCE=${plain}_$corner.sdc.timing SRF_HANDOFF_SPEF=$extraction/${tags[$corner]}.spef \
      openroad -exit -no_init -no_splash -threads 2 scripts/handoff_sdc.tcl > "$work/$name.log" 2>&1
    judge "$name" 1 $? "$text" "$work/$name.log"
    grep '^handoff_sdc: largest\|^HANDOFF_SDC' "$work/$name.log"
  done

  if [ "$missed" -ne 0 ]; then
    echo "HANDOFF_FAULTS FAIL"
    exit 1
  fi
  echo "HANDOFF_FAULTS PASS the check of the plain constraints failed on every fault, and passed on the written files"
  exit 0
}

if [ "${1:-}" = --routed ]; then
  routed "$(cd "$2" && pwd)"
fi

# Write every view of the six level folders that the sign-off configurations name
for entry in srf_bank:srf_bank:views srf_hub:srf_hub:views srf:srf_top:own_views; do
  level=${entry%%:*}
  rest=${entry#*:}
  base=${rest%%:*}
  views=${rest#*:}
  for folder in "$base" "${base}_revb"; do
    mkdir -p "$build/$folder/results" "$build/$folder/$views"
    for file in results/6_final.gds results/6_final.v results/6_final.odb "$views/$level.lef" \
      "$views/${level}_slow.lib" "$views/${level}_typ.lib" "$views/${level}_fast.lib"; do
      echo "$folder $file" > "$build/$folder/$file"
    done
  done
done

# Write sign-off's extraction of each configuration, the same file at
# every corner, as the kit's one RC model gives
for name in srf_bank srf_hub srf srf_bank_revb srf_hub_revb srf_revb; do
  mkdir -p "$build/signoff/${name}_rc/parasitics"
  for tag in SS TT FF; do
    echo "$name extraction" > "$build/signoff/${name}_rc/parasitics/$tag.spef"
  done
done

# Write the partitions' views that each top reads
for folder in srf_top srf_top_revb; do
  mkdir -p "$build/$folder/views"
  for partition in srf_bank srf_hub; do
    for corner in slow typ fast; do
      echo "$folder $partition $corner" > "$build/$folder/views/${partition}_$corner.lib"
    done
  done
done

# Write the plain constraints of every mode and corner, after their sources
for revision in reva revb; do
  mkdir -p "$build/handoff_sdc/$revision"
  for level in srf_bank srf_hub srf; do
    for mode in func shift; do
      for corner in slow typ fast; do
        echo "create_clock -name core_clk -period 1066.667 [get_ports core_clk]" \
          > "$build/handoff_sdc/$revision/${level}_${mode}_$corner.sdc"
      done
    done
  done
done

# Run the collection and compare its exit status and manifest with the expected ones
collect() {
  local name=$1 status=$2 manifest=$3
  echo "faults: $name"
  python3 "$root/scripts/handoff.py" --build "$build" --out "$out" > "$work/$name.log" 2>&1
  local actual=$?
  grep '^handoff: .*\(missing\|empty\|older\|script\)\|^HANDOFF' "$work/$name.log"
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

# Collect the complete tree, and check two rows of its manifest
collect complete 0 yes
rows=$(($(wc -l < "$out/MANIFEST.tsv") - 1))
row=$(awk -F'\t' '$1 == "revb" && $2 == "srf_hub" && $3 == "liberty" && $4 == "fast" { print $6, $8 }' \
  "$out/MANIFEST.tsv")
digest=$(sha256sum < "$build/srf_hub_revb/views/srf_hub_fast.lib" | cut -d' ' -f1)
if [ "$rows" -ne 90 ] || [ "$row" != "revb/srf_hub/srf_hub_fast.lib $digest" ]; then
  echo "faults: the manifest holds $rows rows where 90 were due, and '$row' for the hub's fast Liberty"
  missed=1
fi
row=$(awk -F'\t' '$1 == "reva" && $2 == "srf" && $3 == "sdc" && $4 == "typ" && $5 == "shift" { print $6, $8 }' \
  "$out/MANIFEST.tsv")
digest=$(sha256sum < "$build/handoff_sdc/reva/srf_shift_typ.sdc" | cut -d' ' -f1)
if [ "$row" != "reva/srf/srf_shift_typ.sdc $digest" ]; then
  echo "faults: the manifest holds '$row' for the top's plain shift constraints at the typical corner"
  missed=1
fi

# Take away one Liberty view of revision B
mv "$build/srf_hub_revb/views/srf_hub_fast.lib" "$work/srf_hub_fast.lib"
collect missing_view 1 no
grep -q 'srf_hub_revb/views/srf_hub_fast.lib is missing' "$work/missing_view.log" \
  || { echo "faults: missing_view did not name the file"; missed=1; }
mv "$work/srf_hub_fast.lib" "$build/srf_hub_revb/views/srf_hub_fast.lib"

# Make the bank's database newer than its plain constraints
touch -d "@$(($(date +%s) + 60))" "$build/srf_bank/results/6_final.odb"
collect stale_sdc 1 no
grep -q 'handoff_sdc/reva/srf_bank_func_slow.sdc is older than .*srf_bank/results/6_final.odb' "$work/stale_sdc.log" \
  || { echo "faults: stale_sdc did not name the file"; missed=1; }
touch -r "$build/srf_bank/results/6_final.v" "$build/srf_bank/results/6_final.odb"

# Let one plain file of revision B source a script
plain=$build/handoff_sdc/revb/srf_hub_func_fast.sdc
cp "$plain" "$work/plain.sdc"
echo "source /opt/signoff/sdc.tcl" >> "$plain"
collect sourced_sdc 1 no
grep -q 'handoff_sdc/revb/srf_hub_func_fast.sdc line 2 reads a script' "$work/sourced_sdc.log" \
  || { echo "faults: sourced_sdc did not name the file"; missed=1; }
cp "$work/plain.sdc" "$plain"

# Let the fast corner's extraction of the hub's revision B differ from the
# typical one that stands for it
echo "srf_hub_revb other extraction" > "$build/signoff/srf_hub_revb_rc/parasitics/FF.spef"
collect unequal_spef 1 no
grep -q 'srf_hub_revb_rc/parasitics/FF.spef differs from' "$work/unequal_spef.log" \
  || { echo "faults: unequal_spef did not name the file"; missed=1; }
echo "srf_hub_revb extraction" > "$build/signoff/srf_hub_revb_rc/parasitics/FF.spef"

# Empty the top's extraction of revision A at the typical corner
: > "$build/signoff/srf_rc/parasitics/TT.spef"
collect empty_view 1 no
grep -q 'signoff/srf_rc/parasitics/TT.spef is empty' "$work/empty_view.log" \
  || { echo "faults: empty_view did not name the file"; missed=1; }

if [ "$missed" -ne 0 ]; then
  echo "HANDOFF_FAULTS FAIL"
  exit 1
fi
echo "HANDOFF_FAULTS PASS the collection failed on a missing and an empty view, on a stale and a sourcing SDC and on unequal corner extractions, and passed on the whole tree"
