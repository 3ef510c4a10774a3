#!/bin/sh
# Run the workload with cycle counts of every slice and port
set -e
cd "$(dirname "$0")/../.."
out=build/unit/rate_probe
mkdir -p $out

echo "building the top testbench with the rate probe"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O3 \
  -Irtl --top-module lajes_ils_tb -j 2 --Mdir $out/obj -o lajes_ils_tb \
  rtl/*.v sim/macros/*.v sim/cells/*.v tb/*.sv tests/unit/rate_probe.sv > $out/build.log 2>&1 ||
  { echo "build failed, see $out/build.log"; exit 1; }

echo "running the workload"
$out/obj/lajes_ils_tb +test=workload +period_ns=0.943 > $out/workload.log 2>&1 || true
grep -E "^(PROBE|WINDOW|FIGURE)" $out/workload.log
grep -q "^BENCH PASS" $out/workload.log
