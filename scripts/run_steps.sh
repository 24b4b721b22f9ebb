#!/usr/bin/env bash
# ============================================================================
# run_steps.sh                Run named make steps and count the results
# ============================================================================
# usage: run_steps.sh LOGDIR STEP...
set -u

log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
failed_steps=""

for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_steps="$failed_steps $step"
  fi
  echo "$result $step ($(( $(date +%s) - start )) s, $log_dir/$step.log)"
  if [ "$result" = FAIL ]; then
    tail -n 25 "$log_dir/$step.log" | sed 's/^/    /'
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps:$failed_steps"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
