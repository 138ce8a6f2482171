#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    echo "== $name: FAIL"
  fi
}

# The bench, coverage and mutant runs of both configurations need no layout,
# so they run in the background beside the flow and the short benches.
logs=build/ci
mkdir -p $logs
make --no-print-directory eco-rtl > $logs/eco_rtl.log 2>&1
signoff run signoff/vtu.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci \
  > $logs/function.log 2>&1 &
function_pid=$!
signoff run signoff/vtu_ring_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco \
  > $logs/function_eco.log 2>&1 &
function_eco_pid=$!

step flow make --no-print-directory flow-check
step early signoff run signoff/vtu.toml --early build/flow/gpl.odb --out build/signoff-early
step four_state scripts/x_check.sh
step hazard scripts/hazard_check.sh
step reset_race make --no-print-directory reset-race
step reset_race_released make --no-print-directory reset-race-released
step reset_race_echo make --no-print-directory reset-race-echo-case
step reset_race_sender make --no-print-directory reset-race-sender-case
step write_burst make --no-print-directory write-burst
step write_burst_released make --no-print-directory write-burst-released
step write_burst_case make --no-print-directory write-burst-case
step hazard_eco make --no-print-directory hazard-eco
step four_state_eco make --no-print-directory xcheck-eco

finished() {
  wait "$1"
  local status=$?
  tail -40 "$2"
  return $status
}
step function finished $function_pid $logs/function.log
step function_eco finished $function_eco_pid $logs/function_eco.log

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
