#!/bin/sh
# Build and run the cone width and LOD unit testbench
set -e

cd "$(dirname "$0")/../.."
build=build/unit/cone_lod
mkdir -p "$build"

# build with Verilator
echo "building $build/Vcone_lod_tb"
verilator --binary --timing -j 2 -Wno-fatal --top-module cone_lod_tb -Mdir "$build" \
  tests/unit/cone_lod_tb.sv rtl/ils_cone_lod.v rtl/ils_fp_*.v > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

# run, passing options such as +cases=DIR
echo "running $build/Vcone_lod_tb"
"$build/Vcone_lod_tb" "$@"
