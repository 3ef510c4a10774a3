#!/usr/bin/env bash
# Four-state reset and traffic check with Icarus
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/fourstate"
bench="$root/tests/fourstate/fourstate_tb.v"

# Read the mode
mode=normal
bad_input=fill_rsp_valid
case "${1:-}" in
  "")
    ;;
  --bad-input)
    mode=bad
    if [ $# -ge 2 ]; then
      bad_input=$2
    fi
    ;;
  *)
    echo "usage: $0 [--bad-input [INPUT]]" >&2
    exit 2
    ;;
esac

finish() {
  echo "$1 passed, $2 failed"
  if [ "$2" -eq 0 ]; then
    exit 0
  fi
  exit 1
}

# Check the tools
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found"
    finish 0 1
  fi
done
echo "using $(iverilog -V 2>&1 | head -n 1)"

mkdir -p "$build"
if [ "$mode" = bad ]; then
  name=bad_input
  defines=("-DBAD_INPUT=$bad_input")
  echo "negative run with $bad_input held unknown after the idle values are driven"
else
  name=fourstate
  defines=()
fi
image="$build/$name.vvp"
log="$build/$name.log"
rm -f "$image" "$log"

# Build the bench with the whole top
echo "building $image"
if ! iverilog -g2012 "${defines[@]}" -I"$root/rtl" -s fourstate_tb -o "$image" \
    "$bench" \
    "$root"/rtl/*.v \
    "$root"/sim/macros/*.v \
    "$root/sim/cells/ICGx1_ASAP7_75t_L.v" > "$build/$name.build.log" 2>&1; then
  cat "$build/$name.build.log"
  echo "FAIL build"
  finish 0 1
fi

# Run it
echo "running $name"
timeout 600 vvp -n "$image" > "$log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  tail -n 40 "$log"
  echo "FAIL vvp exited with $status"
  finish 0 1
fi

# Show the bench's lines without the RTL assertion messages, which are counted
# on either side of the reset release
grep -v -E '^ERROR: |^       Time: ' "$log" | sed -E 's/^([0-9]+ passed, [0-9]+ failed)$/bench: \1/'
early=$(awk '/^resets released/ { exit } /^ERROR: / { count++ } END { print count + 0 }' "$log")
late=$(awk '/^resets released/ { released = 1 } released && /^ERROR: / { count++ } END { print count + 0 }' "$log")
echo "RTL assertion messages: $early before the resets release, $late after"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -z "$summary" ] || ! grep -q '^resets released' "$log"; then
  echo "FAIL the bench ended without its summary"
  finish 0 1
fi
bench_passed=${summary%% passed*}
bench_failed=${summary#*passed, }
bench_failed=${bench_failed%% failed*}

# Count the outcome
if [ "$mode" = normal ]; then
  passed=$bench_passed
  failed=$bench_failed
  if [ "$late" -eq 0 ]; then
    echo "PASS no RTL assertion after the resets release"
    passed=$((passed + 1))
  else
    grep -A 1 '^ERROR: ' "$log" | head -n 20
    echo "FAIL RTL assertions after the resets release"
    failed=$((failed + 1))
  fi
  finish "$passed" "$failed"
fi

# The negative run passes only when the bench caught the unknown input
passed=0
failed=0
if [ "$bench_failed" -gt 0 ]; then
  echo "PASS the bench failed with $bad_input unknown"
  passed=$((passed + 1))
else
  echo "FAIL the bench passed with $bad_input unknown"
  failed=$((failed + 1))
fi
if grep -q -E '^FAIL control .* unknown' "$log"; then
  echo "PASS an unknown control output was reported"
  passed=$((passed + 1))
else
  echo "FAIL no control output was seen unknown"
  failed=$((failed + 1))
fi
finish "$passed" "$failed"
