#!/usr/bin/env bash
# Run the named make targets in order and count them
cd "$(dirname "$0")/.."
passed=0
failed=0
failed_names=()
for target in "$@"; do
  echo "=== step $target started $(date +%H:%M:%S)"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== step $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names+=("$target")
    echo "=== step $target FAILED in $(( $(date +%s) - start )) s"
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
