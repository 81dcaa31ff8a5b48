#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_steps.sh    Runs make targets in order and counts the results
# ----------------------------------------------------------------------
set -u

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures="$failures $target"
    tail -40 "$log_dir/$target.log"
  fi
  echo "$result  $target  $(( $(date +%s) - start )) s"
done

if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
