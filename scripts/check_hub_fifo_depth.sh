#!/usr/bin/env bash
# Hub FIFO depth check

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
top=srf
out="$root/build/checks/hub_fifo_depth"
overrides=()

cannot_run() {
  echo "hub_fifo_depth: $1"
  echo "HUB_FIFO_DEPTH FAIL could not run"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --top)
      [ $# -ge 2 ] || cannot_run "no module after --top"
      top="$2"
      shift 2
      ;;
    --out)
      [ $# -ge 2 ] || cannot_run "no folder after --out"
      out="$2"
      shift 2
      ;;
    -G*=*)
      overrides+=("$1")
      shift
      ;;
    *) cannot_run "usage: $0 [--top MODULE] [-GNAME=VALUE ...] [--out DIR]" ;;
  esac
done

mkdir -p "$out" || cannot_run "cannot make $out"
log="$(realpath "$out")/elaborate_$top.log"
cd "$root"
for tool in verilator python3; do
  command -v "$tool" >/dev/null || cannot_run "missing tool $tool"
done

# Take the RTL from the design description
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#files[@]} -gt 0 ] && [ -n "${files[0]}" ] || cannot_run "no RTL files in design.json"

# Elaborate with the check bound into every srf_hub_fifo
# Lint warnings are kept from stopping the run, so only the check's own
# fatal message and real errors fail it.
echo "hub_fifo_depth: elaborating $top ${overrides[*]}"
verilator --lint-only -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style \
  --top-module "$top" "${overrides[@]}" tb/models/*.v "${files[@]}" \
  tests/hub_fifo_depth_check.sv > "$log" 2>&1
status=$?

# Report each depth
# Verilator elaborates a module once for each set of parameters, so every
# depth in use is reported once, and its instance note is not reliable.
grep -E "^(%Error-USERFATAL|-Info): " "$log" | grep -oE "HUB_FIFO_DEPTH FAIL depth.*|hub FIFO depth [0-9]+ checked" | \
  sed 's/^/hub_fifo_depth: /'

# Judge
if grep -qE "^%Error-USERFATAL: .*HUB_FIFO_DEPTH FAIL depth" "$log"; then
  echo "HUB_FIFO_DEPTH FAIL see $log"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  tail -n 20 "$log"
  cannot_run "verilator stopped with status $status, see $log"
fi
if ! grep -qE "^-Info: .*hub FIFO depth [0-9]+ checked" "$log"; then
  echo "hub_fifo_depth: no srf_hub_fifo instance was checked"
  echo "HUB_FIFO_DEPTH FAIL see $log"
  exit 1
fi
echo "HUB_FIFO_DEPTH PASS"
