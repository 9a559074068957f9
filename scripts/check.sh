#!/usr/bin/env bash
# Runs each named step, keeps going after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/check
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

for step in "$@"; do
  started=$(date +%s)
  if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$step")
    tail -n 40 "$log_dir/$step.log"
  fi
  echo "$result $step ($(( $(date +%s) - started )) s, log $log_dir/$step.log)"
done

for step in "${failures[@]}"; do
  echo "failed: $step"
done
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
