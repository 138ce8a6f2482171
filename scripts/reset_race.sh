#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-design.json}
out=${OUT:-build/reset_race}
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

# the reset groups follow the RTL. with the run levels of release 1.1 the
# crossing's core end has no asynchronous reset, and the groups are the
# synchronizers into the other domain and each domain's own flops
config=$(printf '%s\n' $rtl | grep '/vtu_config.sv$')
scheme=released
defines=""
if grep -q "crossing_run" "$config"; then
  scheme=run_levels
  defines="-DRUN_LEVELS"
fi
echo "design $design, reset groups: $scheme"

iverilog -g2012 -o "$out/vtu_reset_race.vvp" -DFUNCTIONAL -DUNIT_DELAY=#1 $defines -s vtu_reset_race_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram_model.v" $rtl tb/vtu_reset_race_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# the longest runs go first, so that the job slots finish together
runs=(
  "+reset=core +case=write_after_read +access=table_read +clk_phase_ns=2.5"
  "+reset=core +case=write_after_read +access=table_read +clk_phase_ns=9.2"
  "+reset=core +case=write_after_read +access=level_read +clk_phase_ns=2.5"
  "+reset=core +case=write_after_read +access=level_read +clk_phase_ns=9.2"
  "+reset=core +case=write_after_read +access=read +clk_phase_ns=2.5"
  "+reset=core +case=write_after_read +access=read +clk_phase_ns=9.2"
  "+reset=ring +access=register"
  "+reset=ring +access=table"
  "+reset=ring +access=read"
  "+reset=ring +access=table_read"
  "+reset=core +access=register"
  "+reset=core +access=table"
  "+reset=core +access=read"
  "+reset=core +access=table_read"
  "+reset=core +case=answer_sender +access=read"
  "+reset=core +case=short_pulse +access=register"
  "+reset=ring +case=ring_release +access=register"
)
[ $# -gt 0 ] && runs=("$*")

# the runs are independent, so they go side by side, at most JOBS at once
slots=${JOBS:-4}
for index in "${!runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$slots" ]; do
    wait -n || true
  done
  timeout 900 vvp -n "$out/vtu_reset_race.vvp" ${runs[$index]} 2>&1 | grep -v " Reading \| Writing " > "$out/run_$index.log" &
done
wait

failed=0
for index in "${!runs[@]}"; do
  log="$out/run_$index.log"
  echo "== ${runs[$index]}"
  # sed reads to the end, because head would leave grep to die of a broken
  # pipe under pipefail and end the summary at the first long log
  { grep "^reference\|^MISS\|^RACE CASE\|^ring reset,\|^core reset," "$log" || true; } | sed -n 1,24p
  grep -q "^RACE CASE .* PASS" "$log" || failed=$((failed + 1))
done

if [ "$failed" -eq 0 ]; then
  echo "RESET RACE PASS ($scheme)"
else
  echo "RESET RACE FAIL ($scheme), $failed of ${#runs[@]} runs"
  exit 1
fi
