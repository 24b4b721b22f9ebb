#!/usr/bin/env bash
# ============================================================================
# release_steps.sh            Release steps in order, with their verdicts
# ============================================================================
# usage: release_steps.sh LOGDIR STEP... [-- STEP...]
#
# A failing step ahead of '--' ends the run. The steps after it all run,
# so that one run shows every verdict.
set -u

log_dir=$1
shift
mkdir -p "$log_dir"
verdicts=$log_dir/verdicts.txt
: > "$verdicts"
export RELEASE_VERDICTS=$verdicts

passed=0
failed=0
failed_steps=""
stop_on_failure=1

for step in "$@"; do
  if [ "$step" = "--" ]; then
    stop_on_failure=0
    continue
  fi

  start=$(date +%s)
  log=$log_dir/$step.log
  if make --no-print-directory "$step" >"$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_steps="$failed_steps $step"
  fi
  echo "$result $step ($(( $(date +%s) - start )) s, $log)"

  # sign-off's table of checks and its verdict, or the step's last lines
  if grep -q '^SIGNOFF ' "$log"; then
    grep -E '^(PASS|FAIL|OPEN|N/A) +[a-z]|^SIGNOFF ' "$log" | sed 's/^/    /'
    echo "$result $step: $(grep '^SIGNOFF ' "$log" | tail -n 1)" >> "$verdicts"
  else
    tail -n 15 "$log" | sed 's/^/    /'
    echo "$result $step" >> "$verdicts"
  fi

  if [ "$result" = FAIL ] && [ "$stop_on_failure" = 1 ]; then
    echo "release: $step failed, so the later steps were not run"
    break
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps:$failed_steps"
fi
echo "release: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
