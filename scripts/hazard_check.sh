#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-design.json}
out=${OUT:-build/hazard}
bench=${BENCH_DIR:-tb}
mkdir -p "$out"
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# icarus rejects the kit model's use of mem ahead of its declaration, so a
# run-time copy declares it first
awk '/^reg \[DATA_WIDTH-1:0\] *mem/ {next} {print} /parameter T_HOLD/ {print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' "$sram" > "$out/sram_model.v"
grep -q "^reg \[DATA_WIDTH-1:0\] mem" "$out/sram_model.v"

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
for file in $rtl; do
  [ -f "$file" ] || { echo "missing RTL file $file (from $design)"; exit 1; }
done
[ -f "$bench/vtu_hazard_tb.sv" ] || { echo "missing bench $bench/vtu_hazard_tb.sv"; exit 1; }
iverilog -g2012 -o "$out/vtu_hazard.vvp" -DFUNCTIONAL -DUNIT_DELAY=#1 -s vtu_hazard_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram_model.v" $rtl "$bench/vtu_hazard_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# clk and ring_clk stay at the nominal 3.75 to 1, and case 2 runs at four ring
# phases a sixteenth of a clk period apart
runs=(
  "+case=1"
  "+case=2 +ring_phase_ns=8.335"
  "+case=2 +ring_phase_ns=9.1685"
  "+case=2 +ring_phase_ns=10.002"
  "+case=2 +ring_phase_ns=10.8355"
  "+case=3 +edge=before"
  "+case=3 +edge=after"
)
[ $# -gt 0 ] && runs=("$*")

failed=0
for index in "${!runs[@]}"; do
  log="$out/run_$index.log"
  vvp -n "$out/vtu_hazard.vvp" ${runs[$index]} | grep -v " Reading \| Writing " > "$log" || true
  echo "== ${runs[$index]}"
  grep "^MISS\|^HAZARD CASE" "$log" | head -20
  grep -q "^HAZARD CASE .* PASS" "$log" || failed=$((failed + 1))
done

if [ "$failed" -eq 0 ]; then
  echo "HAZARD CHECK PASS"
else
  echo "HAZARD CHECK FAIL, $failed of ${#runs[@]} runs"
  exit 1
fi
