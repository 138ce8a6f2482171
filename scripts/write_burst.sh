#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-design.json}
out=${OUT:-build/write_burst}
mkdir -p "$out"
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# icarus rejects the kit model's use of mem ahead of its declaration, so a
# run-time copy declares it first. the copy also turns off the model's line
# for every access, which a burst of thousands of writes would flood
awk '/^reg \[DATA_WIDTH-1:0\] *mem/ {next} /parameter VERBOSE/ {sub(/= *1/, "= 0")} {print} /parameter T_HOLD/ {print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' \
  "$sram" > "$out/sram_model.v"
grep -q "^reg \[DATA_WIDTH-1:0\] mem" "$out/sram_model.v"
grep -q "parameter VERBOSE = 0" "$out/sram_model.v"

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
for file in $rtl; do
  [ -f "$file" ] || { echo "missing RTL file $file (from $design)"; exit 1; }
done
echo "design $design"

iverilog -g2012 -o "$out/vtu_write_burst.vvp" -DFUNCTIONAL -DUNIT_DELAY=#1 -s vtu_write_burst_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram_model.v" $rtl tb/vtu_write_burst_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# a frame lasts 15 clk periods at the nominal clocks. in the first three runs
# it is 0.0205, 0.0095 and 0.0305 ns shorter, so each run sweeps the phase of
# the two clocks through more than ten clk periods. the fourth has ring_clk 1%
# fast
runs=(
  "+clk_ns=13.3347 +ring_ns=50.000 +frames=16000 +ring_phase_ns=3.1"
  "+clk_ns=13.3333 +ring_ns=49.9975 +frames=16000 +ring_phase_ns=17.9"
  "+clk_ns=13.3347 +ring_ns=49.9975 +frames=16000 +ring_phase_ns=31.3"
  "+clk_ns=13.3347 +ring_ns=49.5 +frames=8000 +ring_phase_ns=40.1"
)
[ $# -gt 0 ] && runs=("$*")

slots=${JOBS:-4}
[ "$slots" -gt 4 ] && slots=4
limit=${RUN_TIMEOUT:-300}
for index in "${!runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$slots" ]; do
    wait -n || true
  done
  (
    log="$out/run_$index.log"
    start=$(date +%s)
    status=0
    timeout "$limit" vvp -n "$out/vtu_write_burst.vvp" ${runs[$index]} > "$log" 2>&1 || status=$?
    [ "$status" -eq 124 ] && echo "run stopped by the $limit s timeout" >> "$log"
    echo "wall $(( $(date +%s) - start )) s" >> "$log"
  ) &
done
wait

failed=0
for index in "${!runs[@]}"; do
  log="$out/run_$index.log"
  echo "== ${runs[$index]}"
  # sed reads to the end, because head would leave grep to die of a broken
  # pipe under pipefail
  { grep "^MISS" "$log" || true; } | sed -n 1,8p
  grep "^write burst: .* sent\|^summary\|^WRITE BURST\|^run stopped\|^wall" "$log" || true
  grep -q "^WRITE BURST PASS" "$log" || failed=$((failed + 1))
done

if [ "$failed" -eq 0 ]; then
  echo "WRITE BURST PASS"
else
  echo "WRITE BURST FAIL, $failed of ${#runs[@]} runs"
  exit 1
fi
