#!/bin/sh
# Build and run the slice smoke testbench at queue depths 4, 8 and 12
set -e
cd "$(dirname "$0")/../.."

cone=rtl/ils_cone_lod.v
stub=tests/unit/slice_cone_lod_stub.sv
status=0

for depth in ${DEPTHS:-4 8 12}; do
  out=build/unit/slice/depth$depth
  mkdir -p $out
  echo "building slice_smoke at depth $depth"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
    -Irtl -GDEPTH=$depth --top-module slice_smoke --Mdir $out/obj -o slice_smoke \
    rtl/ils_slice.v rtl/ils_slice_queue.v rtl/ils_slice_replay.v rtl/ils_slice_fill.v \
    rtl/ils_slice_pins.v rtl/ils_slice_tags.v rtl/ils_slice_issue.v rtl/ils_slice_outputs.v \
    rtl/ils_tag_ram.v rtl/ils_data_ram.v rtl/ils_clock_gate.v \
    sim/macros/fakeram7_64x28.v sim/macros/fakeram_256x128.v sim/cells/ICGx1_ASAP7_75t_L.v \
    $stub tests/unit/slice_smoke.sv > $out/build.log 2>&1 || { echo "build failed, see $out/build.log"; exit 1; }
  echo "running slice_smoke at depth $depth"
  if ! $out/obj/slice_smoke > $out/run.log 2>&1; then
    status=1
  fi
  cat $out/run.log
  grep -q "^BENCH PASS" $out/run.log || status=1
done

# The cone-width unit is replaced by the stub named above
test -f $cone && echo "note: $cone exists but the bench uses $stub"
exit $status
