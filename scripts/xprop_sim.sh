#!/usr/bin/env bash
# Four-state reset simulation

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
patch_file=""
out=""
inputs=()

cannot_run() {
  echo "xprop: $1"
  echo "XPROP_SIM FAIL could not run"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --patch)
      [ $# -ge 2 ] && [ -f "$2" ] || cannot_run "no patch file after --patch"
      patch_file=$(realpath "$2")
      shift 2
      ;;
    --out)
      [ $# -ge 2 ] || cannot_run "no folder after --out"
      out="$2"
      shift 2
      ;;
    -*) cannot_run "usage: $0 [--patch FILE] [--out DIR] [NETLIST.v|DATABASE.odb ...]" ;;
    *)
      [ -f "$1" ] || cannot_run "missing netlist $1"
      inputs+=("$(realpath "$1")")
      shift
      ;;
  esac
done

if [ -z "$out" ]; then
  if [ ${#inputs[@]} -gt 0 ]; then
    out="$root/build/checks/xprop/netlist"
  else
    out="$root/build/checks/xprop/rtl"
  fi
fi
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/rtl" "$out"/*.v "$out"/*.raw "$out/xprop.vvp"
cd "$root"

for tool in yosys iverilog vvp; do
  command -v "$tool" >/dev/null || cannot_run "missing tool $tool"
done
[ -d "$cells" ] || cannot_run "no kit cell models in $cells"

# Write each database as a netlist. The kit ships Verilog models for RVT
# only, so the other threshold voltages are mapped onto them.
design=()
modules=()
for input in "${inputs[@]}"; do
  name=$(basename "$(dirname "$(dirname "$input")")")_$(basename "${input%.*}")
  target="$out/$name.v"
  if [[ "$input" == *.odb ]]; then
    command -v openroad >/dev/null || cannot_run "missing tool openroad"
    echo "xprop: writing the netlist of $input"
    printf 'write_verilog %s\nexit\n' "$target.raw" | \
      openroad -no_init -no_splash -threads 4 -db "$input" > "$out/$name.log" 2>&1 \
      || cannot_run "openroad failed on $input, see $out/$name.log"
  else
    cp "$input" "$target.raw"
  fi
  [ -s "$target.raw" ] || cannot_run "no netlist written from $input"
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$target.raw" > "$target"
  module=$(grep -m1 -oE '^module [A-Za-z_][A-Za-z0-9_]*' "$target" | cut -d' ' -f2)
  [ -n "$module" ] || cannot_run "no module in $input"
  echo "xprop: netlist of $module from $input"
  design+=("$target")
  modules+=("$module")
done

# Elaborate the top's RTL unless its netlist was given, with the partitions
# whose netlists were given left as black boxes
if [[ " ${modules[*]:-} " != *" srf "* ]]; then
  mkdir -p "$out/rtl"
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  [ ${#files[@]} -gt 0 ] || cannot_run "design.json lists no RTL files"
  sources=()
  for file in "${files[@]}"; do
    cp "$file" "$out/rtl/" || cannot_run "missing RTL file $file"
    sources+=("$out/rtl/$(basename "$file")")
  done

  # Apply the patch of a fault case
  if [ -n "$patch_file" ]; then
    echo "xprop: applying $patch_file"
    patch -p1 -s -d "$out" < "$patch_file" || cannot_run "the patch does not apply"
  fi

  # Icarus can't elaborate the variable-indexed part-selects of the RTL, so
  # Yosys elaborates it first, into plain registers and multiplexers with no
  # optimization. A multiplexer with an unknown select then gives X where
  # its inputs differ, as a gate netlist would.
  blackboxes=()
  for module in "${modules[@]:-}"; do
    [ -n "$module" ] && blackboxes+=(--blackboxed-module "$module")
  done
  echo "xprop: elaborating the RTL${modules[*]:+ around ${modules[*]}}"
  cat > "$out/cells.v" <<'EOF'
(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output [127:0] rd_out); endmodule
EOF
  yosys -q -l "$out/elaborate.log" -p "read_verilog -lib $out/cells.v; read_slang ${blackboxes[*]:-} ${sources[*]}; hierarchy -top srf; proc; write_verilog -noattr $out/srf_rtl.raw" \
    > /dev/null 2>&1 || cannot_run "Yosys failed, see $out/elaborate.log"

  # Drop the parameters that the frontend puts on black-box instances,
  # which are loop variables of the partitions' RTL
  pattern=$(IFS='|'; echo "${modules[*]:-none}")
  perl -0pe "s/^(\\s*(?:$pattern)) #\\(.*?\\)\\s*(\\w+ \\()/\$1 \$2/gms" "$out/srf_rtl.raw" > "$out/srf_rtl.v"
  design=("$out/srf_rtl.v" "${design[@]}")
elif [ -n "$patch_file" ]; then
  cannot_run "a patch applies to the RTL, not to a netlist of srf"
fi

# Take the kit's models of the logic cells and the project's own of the
# sequential cells and the SRAM. The kit's flops race behind a clock tree,
# and its SRAM ORs each write into the old row.
models=("$root/tests/models/asap7_sequential.v" "$root/tests/models/fakeram_256x128.v")
if [ ${#inputs[@]} -gt 0 ]; then
  models+=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$cells/empty.v")
fi

# Build and run
echo "xprop: compiling with Icarus"
iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb "$root/tests/xprop_tb.sv" "${design[@]}" "${models[@]}" \
  > "$out/compile.log" 2>&1
# Only the kit's conditional path delays may be refused, since the run has
# no timing
grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" > "$out/compile_messages.log"
if [ ! -s "$out/xprop.vvp" ] || [ -s "$out/compile_messages.log" ]; then
  head -20 "$out/compile_messages.log"
  cannot_run "Icarus could not build the test cleanly, see $out/compile.log"
fi
echo "xprop: simulating"
vvp -n "$out/xprop.vvp" > "$out/run.log" 2>&1
grep -E '^(xprop|XPROP)' "$out/run.log"

if [ ${#inputs[@]} -gt 0 ]; then
  what="srf with the netlists of ${modules[*]}"
else
  what="srf RTL${patch_file:+ with $(basename "$patch_file")}"
fi
# Count the RTL's own assertions that failed, which Icarus reports as
# errors
verdict=$(grep -E '^XPROP (PASS|FAIL)' "$out/run.log" | tail -1)
assertions=$(grep -c '^ERROR:' "$out/run.log")
if [ "$assertions" -gt 0 ]; then
  grep -A1 '^ERROR:' "$out/run.log" | head -10
  echo "XPROP ERROR $assertions assertions of the RTL failed"
  [ "$verdict" = "XPROP PASS" ] && verdict="XPROP FAIL"
fi
case "$verdict" in
  "XPROP PASS")
    echo "XPROP_SIM PASS $what"
    exit 0
    ;;
  "XPROP FAIL"*)
    echo "XPROP_SIM FAIL $what"
    exit 1
    ;;
  *) cannot_run "the simulation ended without a verdict, see $out/run.log" ;;
esac
