#!/usr/bin/env bash
# runs each named make target, keeps going, and ends with the count of passed and failed steps
set -uo pipefail

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_names+=("$target")
  fi
  printf '%-28s %s  %4ds\n' "$target" "$result" $(( $(date +%s) - start ))
  if [ "$result" = FAIL ]; then
    tail -n 40 "$log_dir/$target.log" | sed 's/^/    /'
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
