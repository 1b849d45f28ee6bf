#!/usr/bin/env bash
# Check that a level's timing view, read with the level's derates, times its
# inputs no more kindly than flat timing does: write the view of a small
# block (tests/cases/view_ocv) with flow/scripts/view_ocv.tcl, time a top
# that reads it, and time the same top flat, at the slow and fast corners.
# Prints VIEW_OCV PASS, or VIEW_OCV FAIL with each setup or hold check that
# the view times more kindly than flat timing by over 1 ps. The view gives
# each pin one capacitance, the larger of its rise and fall figures, so the
# reading level times the pin's driver into a slightly different load; on
# this case that alone makes the view up to 0.82 ps kinder than flat timing
# (setup, slow corner, clock pin).
# Usage: view_ocv_check.sh --out DIR [--no-margins]

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=""
margins=1
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --no-margins) margins=0; shift ;;
    *) echo "view_ocv_check: unknown argument $1"; exit 2 ;;
  esac
done
[ -n "$out" ] || { echo "view_ocv_check: no --out"; exit 2; }
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

run() {
  VIEW_OCV_STEP=$1 VIEW_OCV_CORNER=$2 VIEW_OCV_OUT=$out VIEW_OCV_MARGINS=$margins \
    sta -no_init -no_splash -exit "$root/scripts/view_ocv_check.tcl" > "$out/$1_$2.log" 2>&1
  local rc=$?
  if [ $rc -ne 0 ] || grep -q '^Error' "$out/$1_$2.log"; then
    tail -n 20 "$out/$1_$2.log"
    echo "VIEW_OCV FAIL: the $1 step at $2 stopped (exit $rc)"
    exit 1
  fi
}

fail=0
for corner in SS FF; do
  run view $corner
  grep '^view OCV' "$out/view_$corner.log"
  run flat $corner
  run model $corner
  for side in flat model; do
    grep '^SLACK' "$out/${side}_$corner.log" | sort > "$out/${side}_$corner.slack"
  done
  if [ "$(wc -l < "$out/flat_$corner.slack")" -ne 6 ] || [ "$(wc -l < "$out/model_$corner.slack")" -ne 6 ]; then
    echo "VIEW_OCV FAIL: $corner: expected 6 slacks from each timing, read $(wc -l < "$out/flat_$corner.slack") and $(wc -l < "$out/model_$corner.slack")"
    fail=1
    continue
  fi
  # Each line: SLACK corner pin delay ps; the view may not be kinder
  if ! join -j1 <(awk '{print $2"/"$3"/"$4, $5}' "$out/flat_$corner.slack") \
      <(awk '{print $2"/"$3"/"$4, $5}' "$out/model_$corner.slack") |
      awk '{d = $3 - $2; printf "%s: flat %.3f ps, view %.3f ps, view less flat %+.3f ps\n", $1, $2, $3, d;
            if (d > 1.0) {bad = 1; print "VIEW_OCV FAIL: " $1 " is timed " d " ps more kindly on the view"}}
           END {exit bad}'; then
    fail=1
  fi
done
if [ $fail -eq 0 ]; then
  echo "VIEW_OCV PASS"
else
  exit 1
fi
