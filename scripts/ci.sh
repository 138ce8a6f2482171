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

step flow make --no-print-directory flow-check
step function signoff run signoff/vtu.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
step early signoff run signoff/vtu.toml --early build/flow/gpl.odb --out build/signoff-early
step four_state scripts/x_check.sh
step hazard scripts/hazard_check.sh
step reset_race make --no-print-directory reset-race
step hazard_eco make --no-print-directory hazard-eco
step four_state_eco make --no-print-directory xcheck-eco

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
