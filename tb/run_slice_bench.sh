#!/usr/bin/env bash
# Build and run the partition testbench
#
# Usage: tb/run_slice_bench.sh [run ...]    (no run names: all three)
# PERIOD_NS sets the clk period (default 0.943), BUILD the output folder (default build/slice_bench),
# THREADS the build's jobs (default 2).

set -euo pipefail
cd "$(dirname "$0")/.."

RUNS=(replay_wait short_reset miss_credit)
PERIOD_NS=${PERIOD_NS:-0.943}
BUILD=${BUILD:-build/slice_bench}
THREADS=${THREADS:-2}
mkdir -p "$BUILD"

# Build the partition's RTL with the bench
echo "slice bench: building into $BUILD"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -Irtl --top-module ils_slice_tb -j "$THREADS" --Mdir "$BUILD/obj" -o ils_slice_tb \
  $(python3 -c 'import json; print(" ".join(json.load(open("designs/ils_slice.json"))["files"]))') \
  sim/macros/fakeram7_64x28.v sim/macros/fakeram_256x128.v sim/cells/ICGx1_ASAP7_75t_L.v \
  tb/ils_slice_tb.sv > "$BUILD/build.log" 2>&1 || {
    tail -n 30 "$BUILD/build.log"
    echo "slice bench: build failed, see $BUILD/build.log"
    exit 1
  }

# Run each one and keep its log
if [[ $# -gt 0 ]]; then
  RUNS=("$@")
fi
failed=0
for run in "${RUNS[@]}"; do
  log="$BUILD/$run.log"
  echo "slice bench: run $run"
  "$BUILD/obj/ils_slice_tb" "+test=$run" "+period_ns=$PERIOD_NS" > "$log" 2>&1 || true
  grep -v '^- ' "$log"
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ "$last" != "BENCH PASS" ]] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "slice bench: $run FAILED"
    failed=$((failed + 1))
  fi
done
echo "slice bench: $failed of ${#RUNS[@]} runs failed"
exit $((failed > 0))
