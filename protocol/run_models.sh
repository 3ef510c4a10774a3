#!/bin/sh
# Lajes-ILS protocol model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
build="$(cd "$here/.." && pwd)/build/protocol"
threads=${MODEL_THREADS:-4}
limit=300
mode=models
case "${1:-}" in
  "") ;;
  --seeded-faults) mode=faults ;;
  *) echo "usage: $0 [--seeded-faults]" >&2; exit 2 ;;
esac

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (apt-get install rumur)" >&2
    exit 1
  fi
done
mkdir -p "$build"
failures=0

# Build one copy of a model and run it
# run NAME MODEL EXPECT [SED_EXPRESSION...]
# EXPECT is "pass", or the text that the caught fault must report.
run() {
  name=$1
  model=$2
  expect=$3
  shift 3
  copy="$build/$name.m"
  log="$build/$name.log"

  # Apply the size or fault edits
  cp "$here/$model" "$copy"
  for edit in "$@"; do
    sed -i "$edit" "$copy"
  done
  for edit in "$@"; do
    pattern=$(printf '%s' "$edit" | sed 's/^s\/\([^/]*\)\/.*/\1/')
    if ! grep -q "$pattern" "$here/$model"; then
      echo "FAIL $name: edit $edit matches nothing in $model"
      failures=$((failures + 1))
      return
    fi
  done

  # Generate and compile the verifier
  echo "== $name: generating and compiling"
  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
       --output "$build/$name.c" "$copy" ||
     ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread 2>"$build/$name.cc.log"; then
    echo "FAIL $name: could not build the verifier"
    failures=$((failures + 1))
    return
  fi

  # Run with a time limit
  echo "== $name: checking (limit ${limit} s)"
  start=$(date +%s)
  timeout "$limit" "$build/$name" >"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | sed 's/^[[:space:]]*//')
  reason=$(grep -A2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
  if [ -z "$reason" ]; then
    reason=$(grep -m1 -E 'violated|deadlock' "$log" | sed 's/^[[:space:]]*//; s/:$//')
  fi

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: unfinished after ${limit} s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$explored" ]; then
      echo "PASS $name: $explored (${seconds} s wall)"
    else
      echo "FAIL $name: exit $status, ${reason:-no summary}, see $log"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
      steps=$(grep -cE '^Rule .* fired\.$' "$log")
      echo "CAUGHT $name: $reason, trace of $steps steps in $log"
    else
      echo "FAIL $name: seeded fault not caught (exit $status), see $log"
      failures=$((failures + 1))
    fi
  fi
}

if [ "$mode" = models ]; then
  run messages ils_messages.m pass
  run messages_one_way ils_messages.m pass \
    's/^  TOKENS: 2;/  TOKENS: 3;/' 's/^  WAYS: 2;/  WAYS: 1;/' 's/^  PARKED_SLOTS: 1;/  PARKED_SLOTS: 2;/'
  run pipeline ils_pipeline.m pass
  run pipeline_one_entry ils_pipeline.m pass \
    's/^  ENTRIES: 2;/  ENTRIES: 1;/' 's/^  MISS_DEPTH: 2;/  MISS_DEPTH: 1;/'
else
  run messages_no_fill_compare ils_messages.m 'at most one valid way per record' \
    's/FAULT_NO_FILL_COMPARE: false/FAULT_NO_FILL_COMPARE: true/'
  run messages_early_close ils_messages.m 'replay reads a line that is not pinned' \
    's/FAULT_EARLY_CLOSE: false/FAULT_EARLY_CLOSE: true/'
  run pipeline_no_fill_compare ils_pipeline.m 'at most one valid way per record' \
    's/FAULT_NO_FILL_COMPARE: false/FAULT_NO_FILL_COMPARE: true/'
  run pipeline_data_with_tag ils_pipeline.m 'result carries another record' \
    's/FAULT_DATA_WITH_TAG: false/FAULT_DATA_WITH_TAG: true/'
  run pipeline_early_invalidate ils_pipeline.m 'a pinned line is valid' \
    's/FAULT_EARLY_INVALIDATE: false/FAULT_EARLY_INVALIDATE: true/'
  run pipeline_no_miss_credit ils_pipeline.m 'deadlock' \
    's/FAULT_NO_MISS_CREDIT: false/FAULT_NO_MISS_CREDIT: true/' \
    's/^  ENTRIES: 2;/  ENTRIES: 1;/' 's/^  MISS_DEPTH: 2;/  MISS_DEPTH: 1;/'
  run pipeline_lost_push ils_pipeline.m 'liveness property .* violated' \
    's/FAULT_LOST_PUSH: false/FAULT_LOST_PUSH: true/' 's/^  TOKENS: 3;/  TOKENS: 2;/'
fi

if [ "$failures" -ne 0 ]; then
  echo "protocol models: $failures failed"
  exit 1
fi
if [ "$mode" = models ]; then
  echo "protocol models: every model passed"
else
  echo "protocol models: every seeded fault was caught"
fi
