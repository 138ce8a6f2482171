#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

make --no-print-directory gds || { echo "signoff: the flow did not reach GDS"; exit 1; }

# The steps read the final databases, so they run side by side: those of
# release 1.0 on the released database, and the ECO of release 1.1, which
# starts from that database, with its own steps once its views are written.
# The ECO steps share the patched copies of the RTL and of the bench, so
# eco_flow makes both before they start: each step is a make of its own, and
# makes side by side would each remake a missing copy over the others.
steps=build/signoff-steps
rm -rf $steps
mkdir -p $steps
step() {
  local name=$1
  shift
  echo "== $name: $*" > $steps/$name.log
  if "$@" >> $steps/$name.log 2>&1; then
    echo pass > $steps/$name.status
  else
    echo FAIL > $steps/$name.status
  fi
}

step views make --no-print-directory views &
step signoff signoff run signoff/vtu.toml --record --out build/signoff/vtu &
step scan_shift env SCAN_DB=build/flow/final.odb SCAN_CHAINS=build/flow/scan_chains.txt scripts/scan_shift.sh &
step four_state scripts/x_check.sh &
step clock env CLOCK_ODB=build/flow/final.odb CLOCK_SPEF=build/flow/final_ss.spef \
  openroad -exit -no_init -no_splash scripts/clock_report.tcl &
step kit_view tclsh scripts/check_kit_view.tcl build/kit build/flow/synth/vtu.v build/flow/final.odb &
step floorplan make --no-print-directory check-floorplan PLACED=build/flow/final.odb &

eco_steps() {
  step eco_signoff signoff run signoff/vtu_ring_eco.toml --record --out build/signoff/vtu-ring-eco &
  step eco_scan_shift env SCAN_DB=build/eco/flow/final.odb SCAN_CHAINS=build/eco/flow/scan_chains.txt \
    SCAN_OUT=build/eco/scan scripts/scan_shift.sh &
  step eco_scan_case make --no-print-directory eco-scan-case &
  step eco_four_state make --no-print-directory xcheck-eco &
  step eco_write_burst make --no-print-directory write-burst &
  step eco_hazard make --no-print-directory hazard-eco &
  step eco_reset_race make --no-print-directory reset-race &
  step eco_clock env CLOCK_ODB=build/eco/flow/final.odb CLOCK_SPEF=build/eco/flow/final_ss.spef \
    openroad -exit -no_init -no_splash scripts/clock_report.tcl &
  step eco_kit_view tclsh scripts/check_kit_view.tcl build/kit build/eco/flow/synth/vtu.v build/eco/flow/final.odb &
  step eco_floorplan make --no-print-directory check-floorplan PLACED=build/eco/flow/final.odb \
    FLOORPLAN_LOG=build/eco/flow/logs/check_floorplan.log &
  wait
}
step eco_flow make --no-print-directory eco-rtl eco-views eco-synth
if [ "$(cat $steps/eco_flow.status)" = pass ]; then
  eco_steps
fi
wait

names="views signoff scan_shift four_state clock kit_view floorplan eco_flow eco_signoff eco_scan_shift eco_scan_case eco_four_state eco_write_burst eco_hazard eco_reset_race eco_clock eco_kit_view eco_floorplan"
passed=0
failed=0
for name in $names; do
  status=$(cat $steps/$name.status 2>/dev/null || echo FAIL)
  echo "== $name: $status ($steps/$name.log)"
  if [ "$status" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
grep -h "^SIGNOFF\|^PASS\|^OPEN\|^FAIL" $steps/signoff.log $steps/eco_signoff.log 2>/dev/null

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
