#!/bin/sh
# Build and run the top-level smoke testbench with Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/top_smoke"
mkdir -p "$build"

echo "building top_smoke_tb in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -I"$root/rtl" \
  --top-module top_smoke_tb \
  -Mdir "$build/obj" \
  "$root/tests/unit/top_smoke_tb.sv" \
  "$root"/rtl/*.v \
  "$root"/sim/macros/*.v \
  "$root/sim/cells/ICGx1_ASAP7_75t_L.v" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

echo "running top_smoke_tb"
"$build/obj/Vtop_smoke_tb" "$@" | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"
