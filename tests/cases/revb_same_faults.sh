#!/usr/bin/env bash
# The unchanged-level check of revision B on fake revision folders: it must
# pass on an equal copy, fail (exit 1) on a changed GDS byte and on a view
# that only revision B has, and fail to run (exit 2) on a missing database.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
missed=0

judge() {
  local name=$1 status=$2 text=$3
  local actual
  bash "$root/scripts/revb_same.sh" "$work/reva" "$work/revb" > "$work/$name.log" 2>&1
  actual=$?
  if [ "$actual" -ne "$status" ]; then
    echo "faults: $name MISSED, exit status $actual where $status was due"
    missed=1
  elif ! grep -q -- "$text" "$work/$name.log"; then
    echo "faults: $name MISSED, no '$text' in its output"
    missed=1
  else
    echo "faults: $name gave exit status $status, as it must"
  fi
}

fresh() {
  rm -rf "$work/reva" "$work/revb"
  mkdir -p "$work/reva/results" "$work/reva/views"
  printf 'odb\n' > "$work/reva/results/6_final.odb"
  printf 'gds 0123456789\n' > "$work/reva/results/6_final.gds"
  printf 'lib\n' > "$work/reva/views/level_slow.lib"
  cp -r "$work/reva" "$work/revb"
}

fresh
judge equal 0 'REVB_SAME PASS 3 files'
fresh
printf 'gds 0123456788\n' > "$work/revb/results/6_final.gds"
judge changed_byte 1 'results/6_final.gds differs'
fresh
printf 'lib\n' > "$work/revb/views/level_fast.lib"
judge extra_view 1 'views/level_fast.lib is in revision B only'
fresh
rm "$work/revb/results/6_final.odb"
judge missing_odb 2 'REVB_SAME FAIL could not run'

if [ "$missed" -ne 0 ]; then
  echo "REVB_SAME_FAULTS FAIL"
  exit 1
fi
echo "REVB_SAME_FAULTS PASS"
