#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-design.json}
out=${OUT:-build/xcheck}
mkdir -p "$out"
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The kit's model uses mem before declaring it, which Icarus rejects, so a
# run-time copy declares it first.
awk '/^reg \[DATA_WIDTH-1:0\] *mem/ {next} {print} /parameter T_HOLD/ {print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' "$sram" > "$out/sram_model.v"
grep -q "^reg \[DATA_WIDTH-1:0\] mem" "$out/sram_model.v"

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
for file in $rtl; do
  [ -f "$file" ] || { echo "missing RTL file $file (from $design)"; exit 1; }
done
iverilog -g2012 -o "$out/vtu_x.vvp" -DFUNCTIONAL -DUNIT_DELAY=#1 -s vtu_x_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram_model.v" $rtl tb/vtu_x_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
vvp -n "$out/vtu_x.vvp" "$@" > "$out/run.log" 2>&1 || true
grep -v "Reading\|Writing" "$out/run.log" | tail -5
grep -q "^X CHECK PASS" "$out/run.log"
