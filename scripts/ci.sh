#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

cores=${CI_CORES:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one named step, keep its log, and count it
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

# Run a step that must fail, and must print the given text
step_fails() {
  local name=$1
  local text=$2
  shift 2
  local log="$out/$name.log"
  echo "ci: $name (must fail)"
  if "$@" > "$log" 2>&1; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED: the check passed on a bad input"
  elif grep -q -- "$text" "$log"; then
    passed=$((passed + 1))
    echo "ci: $name passed: the check failed as it should"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED: no '$text' in $log"
    tail -n 25 "$log"
  fi
}

# Start the partition flows in the background
echo "ci: starting the srf_bank and srf_hub flows"
make --no-print-directory CORES=4 bank > "$out/flow_bank.log" 2>&1 &
bank_flow=$!
make --no-print-directory CORES=4 hub > "$out/flow_hub.log" 2>&1 &
hub_flow=$!

# Check the lock, the design description, the bench, coverage and the mutants of every level
for level in srf srf_bank srf_hub; do
  step "function_$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
    -j "$cores" --out "$out/signoff_$level"
done

# Run the four-state reset simulation, and see it fail on a reset fault
step xprop_srf make --no-print-directory checks-xprop
step xprop_srf_fault make --no-print-directory faults-xprop

# Hold every hub FIFO to a depth that its pointers and count serve, and see the check fail on depths 3 and 1
step hub_fifo_depth bash scripts/check_hub_fifo_depth.sh --out "$out/hub_fifo_depth"
for depth in 3 1; do
  step_fails "hub_fifo_depth_$depth" "HUB_FIFO_DEPTH FAIL depth $depth" bash scripts/check_hub_fifo_depth.sh \
    --top srf_hub_channel -GFIFO_DEPTH=$depth --out "$out/hub_fifo_depth_$depth"
done

# Time a small block flat and on its view with the derates, and see the view
# without its OCV tables fail
step view_ocv bash scripts/view_ocv_check.sh --out "$out/view_ocv"
step_fails view_ocv_fault "VIEW_OCV FAIL" bash scripts/view_ocv_check.sh --no-margins --out "$out/view_ocv_fault"

# See the hand-off collection pass on a whole fake tree and fail on a missing and an empty view
step handoff_faults make --no-print-directory handoff-faults

# See the check of an unchanged level's revision B pass on equal copies and
# fail on a changed byte, an added view and a missing database
step revb_same_faults make --no-print-directory revb-same-faults

# Wait for the partitions, then synthesize the top on their views
step flow_srf_bank wait "$bank_flow"
step flow_srf_hub wait "$hub_flow"
echo "ci: starting the srf synthesis"
make --no-print-directory CORES=4 top-synth > "$out/flow_srf.log" 2>&1 &
top_flow=$!

# Hold the bank's global placement to its constraints, macros and supplies
step placed_srf_bank make --no-print-directory CORES=4 \
  SRF_CHECK_ODB=build/srf_bank/results/3_3_place_gp.odb check-placed-bank

# See the placed-design check fail on a moved SRAM, an open supply and a constraint on no object
step placed_faults_build env SRF_ODB=build/srf_bank/results/3_3_place_gp.odb \
  SRF_BAD_ODB="$out/bank_placed_faults.odb" openroad -exit -no_splash tests/cases/placed_faults.tcl
step_fails placed_srf_bank_faults "CHECK FAIL supplies" make --no-print-directory CORES=4 \
  SRF_CHECK_ODB="$out/bank_placed_faults.odb" SRF_CHECK_SDC=tests/cases/placed_faults.sdc check-placed-bank

# Hold the placed partitions to the floorplan and scan targets, and see the check fail on faults
for level in srf_bank srf_hub; do
  step "floorplan_$level" env SRF_LEVEL=$level SRF_ODB=build/$level/results/3_place.odb \
    SRF_CONFIG=flow/$level/config.mk openroad -exit -no_splash scripts/check_floorplan.tcl
done
step floorplan_faults_build env SRF_ODB=build/srf_bank/results/3_place.odb \
  SRF_BAD_ODB="$out/bank_faults.odb" openroad -exit -no_splash tests/cases/floorplan_faults.tcl
step_fails floorplan_srf_bank_faults "CHECK FAIL orientation u_sram0_west" \
  env SRF_LEVEL=srf_bank SRF_ODB="$out/bank_faults.odb" SRF_CONFIG=flow/srf_bank/config.mk \
  openroad -exit -no_splash scripts/check_floorplan.tcl

# Run the clock tree stage's scan reorder on the placed bank, and see its
# check stop a reorder that moves a functional input
step scan_reorder_faults make --no-print-directory CORES=4 scan-reorder-faults

# Judge constraints and taps early, on the placed partitions and the synthesized top
step early_srf_bank signoff run signoff/srf_bank.toml --early build/srf_bank/results/3_place.odb \
  -j "$cores" --out "$out/early_srf_bank"
step early_srf_hub signoff run signoff/srf_hub.toml --early build/srf_hub/results/3_place.odb \
  -j "$cores" --out "$out/early_srf_hub"
step flow_srf_synthesis wait "$top_flow"
step early_srf signoff run signoff/srf.toml --early build/srf/results/1_2_yosys.v \
  -j "$cores" --out "$out/early_srf"

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
