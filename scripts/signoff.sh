#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

make --no-print-directory gds || { echo "signoff: the flow did not reach GDS"; exit 1; }

# the steps read the final database, so they run side by side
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
wait

passed=0
failed=0
for name in views signoff scan_shift four_state clock kit_view floorplan; do
  status=$(cat $steps/$name.status 2>/dev/null || echo FAIL)
  echo "== $name: $status ($steps/$name.log)"
  if [ "$status" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
grep -h "^SIGNOFF\|^PASS\|^OPEN\|^FAIL" $steps/signoff.log

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
