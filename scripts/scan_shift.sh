#!/usr/bin/env bash
# Scan shift simulation

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
out=""
inputs=()

cannot_run() {
  echo "scan: $1"
  echo "SCAN_SHIFT FAIL could not run"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --out)
      [ $# -ge 2 ] || cannot_run "no folder after --out"
      out="$2"
      shift 2
      ;;
    -*) cannot_run "usage: $0 [--out DIR] LEVEL.odb [PARTITION.odb ...]" ;;
    *)
      [[ "$1" == *.odb ]] || cannot_run "$1 is not a database"
      [ -f "$1" ] || cannot_run "missing database $1"
      inputs+=("$(realpath "$1")")
      shift
      ;;
  esac
done

[ ${#inputs[@]} -gt 0 ] || cannot_run "no database given"
for tool in openroad iverilog vvp; do
  command -v "$tool" >/dev/null || cannot_run "missing tool $tool"
done
[ -d "$cells" ] || cannot_run "no kit cell models in $cells"

if [ -z "$out" ]; then
  out="$root/build/checks/scan/$(basename "$(dirname "$(dirname "${inputs[0]}")")")"
fi
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out"/*.v "$out"/*.raw "$out/scan.vvp" "$out/run.log"

# Write each database as a netlist, and count its flops by kind and the
# partitions that it holds. The kit ships Verilog models for RVT only, so
# the other threshold voltages are mapped onto them.
netlists=()
modules=()
declare -A flops
declare -A copies
unscanned=0
for input in "${inputs[@]}"; do
  name=$(basename "$(dirname "$(dirname "$input")")")_$(basename "${input%.*}")
  target="$out/$name.v"
  echo "scan: writing the netlist of $input"
  openroad -no_init -no_splash -threads 4 -db "$input" > "$out/$name.log" 2>&1 <<EOF || cannot_run "openroad failed on $input, see $out/$name.log"
write_verilog $target.raw
set block [ord::get_db_block]
set scan 0
set other {}
set partitions {}
foreach inst [\$block getInsts] {
  set master [\$inst getMaster]
  set cell [\$master getName]
  if {[\$master isBlock]} {
    if {![string match fakeram* \$cell]} {
      dict incr partitions \$cell
    }
  } elseif {[string match SDFH* \$cell]} {
    incr scan
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDFL)} \$cell]} {
    lappend other "[\$inst getName] \$cell"
  }
}
puts "SCAN MODULE [\$block getName]"
puts "SCAN FLOPS \$scan [llength \$other]"
dict for {cell count} \$partitions {
  puts "SCAN PARTITION \$cell \$count"
}
foreach entry [lrange \$other 0 9] {
  puts "SCAN OTHER \$entry"
}
exit
EOF
  [ -s "$target.raw" ] || cannot_run "no netlist written from $input, see $out/$name.log"
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$target.raw" > "$target"
  netlists+=("$target")

  module=$(awk '/^SCAN MODULE/ {print $3}' "$out/$name.log")
  counts=$(awk '/^SCAN FLOPS/ {print $3, $4}' "$out/$name.log")
  [ -n "$module" ] && [ -n "$counts" ] || cannot_run "no flop count for $input, see $out/$name.log"
  read -r scan other <<< "$counts"
  [ -z "${flops[$module]:-}" ] || cannot_run "$module is given twice"
  modules+=("$module")
  flops[$module]=$scan
  echo "scan: $module has $scan scan flops and $other sequential cells off the chains"
  if [ "$other" -ne 0 ]; then
    grep '^SCAN OTHER' "$out/$name.log" | sed 's/^SCAN OTHER/scan:  /'
    echo "SCAN ERROR $module has $other sequential cells that no chain reaches"
    unscanned=$((unscanned + 1))
  fi
  if [ ${#netlists[@]} -eq 1 ]; then
    while read -r _ _ cell count; do
      copies[$cell]=$count
    done < <(grep '^SCAN PARTITION' "$out/$name.log")
  fi
done

# Add the partitions' flops once for each instance in the level
top=${modules[0]}
total=${flops[$top]}
for module in "${modules[@]:1}"; do
  count=${copies[$module]:-0}
  [ "$count" -gt 0 ] || cannot_run "$top holds no instance of $module"
  echo "scan: $top holds $count of $module"
  total=$((total + count * flops[$module]))
  unset "copies[$module]"
done
for module in "${!copies[@]}"; do
  cannot_run "$top holds $module, whose database was not given"
done

# Take the chain count from the width of scan_in, and drive ctl_clk where the
# level has it
width=$(grep -m1 -oE 'input \[([0-9]+):0\] scan_in' "${netlists[0]}" | grep -oE '[0-9]+' | head -1)
[ -n "$width" ] || cannot_run "$top has no scan_in bus"
chains=$((width + 1))
defines=(-DSCAN_DUT="$top" -DSCAN_CHAINS="$chains")
if grep -qE '^\s*input ctl_clk;' "${netlists[0]}"; then
  defines+=(-DSCAN_CONTROL_CLOCK)
fi

# Build and run, with the kit's models of the logic cells and the project's
# own of the sequential cells and the SRAM. The kit's flops race behind a
# clock tree, and its SRAM ORs each write into the old row.
echo "scan: compiling $top, $chains chains, $total scan flops"
iverilog -g2012 "${defines[@]}" -o "$out/scan.vvp" -s scan_shift_tb "$root/tests/scan_shift_tb.sv" \
  "${netlists[@]}" "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$cells/empty.v" \
  "$root/tests/models/asap7_sequential.v" "$root/tests/models/fakeram_256x128.v" > "$out/compile.log" 2>&1

# Only the kit's conditional path delays may be refused, since the run has
# no timing
grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" > "$out/compile_messages.log"
if [ ! -s "$out/scan.vvp" ] || [ -s "$out/compile_messages.log" ]; then
  head -20 "$out/compile_messages.log"
  cannot_run "Icarus could not build the test cleanly, see $out/compile.log"
fi
echo "scan: shifting"
vvp -n "$out/scan.vvp" +cycles=$((total + 512)) +flops="$total" > "$out/run.log" 2>&1
grep -E '^(scan|SCAN)' "$out/run.log"

# Every scan flop must be on exactly one chain
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$out/run.log" | tail -1)
[ -n "$verdict" ] || cannot_run "the simulation ended without a verdict, see $out/run.log"
sum=$(awk '/^SCAN CHAIN/ {sum += $5} END {print sum + 0}' "$out/run.log")
errors=$(($(grep -c '^SCAN ERROR' "$out/run.log") + unscanned))
if [ "$sum" -ne "$total" ]; then
  echo "SCAN ERROR the chains hold $sum flops of $total"
  errors=$((errors + 1))
fi
if [[ "$verdict" == "SCAN PASS"* ]] && [ "$errors" -eq 0 ]; then
  echo "SCAN_SHIFT PASS $top: $chains chains hold all $total scan flops"
  exit 0
fi
echo "SCAN_SHIFT FAIL $top: $errors errors"
exit 1
