#!/bin/sh
# Build and run the miss unit smoke testbench with Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/miss_unit"
mkdir -p "$build"

rtl="$root/rtl/ils_miss_unit.v $root/rtl/ils_miss_buffer.v $root/rtl/ils_parked_ram.v $root/rtl/ils_clock_gate.v"
models="$root/sim/macros/fakeram_256x64.v $root/sim/cells/ICGx1_ASAP7_75t_L.v"

# Lint the unit, waiving only the latch of the clock gate model
echo "linting ils_miss_unit"
printf '`verilator_config\nlint_off -rule LATCH -file "%s"\n' "$root/sim/cells/ICGx1_ASAP7_75t_L.v" > "$build/lint.vlt"
verilator --lint-only -Wall -I"$root/rtl" --top-module ils_miss_unit \
  "$build/lint.vlt" $rtl $models > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; exit 1; }

echo "building miss_unit_tb in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -I"$root/rtl" \
  --top-module miss_unit_tb \
  -Mdir "$build/obj" \
  "$root/tests/unit/miss_unit_tb.sv" \
  $rtl $models > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

echo "running miss_unit_tb"
"$build/obj/Vmiss_unit_tb" "$@" | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"
