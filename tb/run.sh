#!/usr/bin/env bash
# Build the testbench with Verilator and run every test
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/tb"
period_ns=1.06667
tests=(workload writes stores network commands axi core_reset ctl_reset lockstep stalls contention)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# Collect sources, package first
sources=("$root/rtl/srf_pkg.sv")
for file in "$root"/rtl/*.sv; do
  if [ "$file" != "$root/rtl/srf_pkg.sv" ]; then
    sources+=("$file")
  fi
done
sources+=("$root"/tb/models/*.v "$root/tb/srf_model.sv" "$root/tb/srf_tb.sv")

# Build
echo "building in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module srf_tb -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "build failed"
  exit 1
}

# Run each test from the project's root
cd "$root"
failed=()
for test in "${tests[@]}"; do
  echo "running $test"
  log="$build/$test.log"
  start=$(date +%s.%N)
  "$build/obj/Vsrf_tb" +test="$test" +period_ns="$period_ns" > "$log" 2>&1 || true
  end=$(date +%s.%N)
  grep -E '^(FIGURE|ERROR)' "$log" | head -20 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  printf '%s: %s (%.1f s)\n' "$test" "${verdict:-no verdict}" "$(echo "$end - $start" | bc)"
  if [ "$verdict" != "BENCH PASS" ]; then
    failed+=("$test")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "all tests passed"
