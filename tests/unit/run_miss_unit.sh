#!/bin/sh
# Build and run the miss unit smoke testbench with Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/miss_unit"
mkdir -p "$build"

echo "building miss_unit_tb in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -I"$root/rtl" \
  --top-module miss_unit_tb \
  -Mdir "$build/obj" \
  "$root/tests/unit/miss_unit_tb.sv" \
  "$root/rtl/ils_miss_unit.v" \
  "$root/rtl/ils_miss_buffer.v" \
  "$root/rtl/ils_parked_ram.v" \
  "$root/sim/macros/fakeram_256x64.v" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

echo "running miss_unit_tb"
"$build/obj/Vmiss_unit_tb" "$@" | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"
