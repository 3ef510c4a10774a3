#!/usr/bin/env bash
# Run the function checks and the partition flow side by side
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Start the flow group in the background
echo "flow group started, log in build/ci/flow.log"
make --no-print-directory test-flow > build/ci/flow.log 2>&1 &
flow_pid=$!

# Run the function group here
make --no-print-directory test-function 2>&1 | tee build/ci/function.log
function_status=${PIPESTATUS[0]}

# Wait for the flow group and show its log
wait $flow_pid
flow_status=$?
echo "=== flow group log"
cat build/ci/flow.log

# Add up both groups' step counts
passed=0
failed=0
for log in build/ci/function.log build/ci/flow.log; do
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$line" ]; then
    echo "no step count in $log"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
done
if [ "$function_status" -ne 0 ] || [ "$flow_status" -ne 0 ]; then
  [ "$failed" -eq 0 ] && failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
