#!/usr/bin/env bash
# Release checks on the built levels
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-12}
jobs=${SIGNOFF_JOBS:-$threads}
release_dir=${RELEASE_DIR:-build/release}
slice_dir=${SLICE_DIR:-build/ils_slice}
top_dir=${TOP_DIR:-build/lajes_ils}
signoff_reports=${SIGNOFF_REPORTS:-}
# The top's levels check reads the partition's run under build/signoff, so a
# release keeps that folder; SIGNOFF_OUT moves it only for a trial of this script.
signoff_out=${SIGNOFF_OUT:-build/signoff}
only=${RELEASE_ONLY:-}
limit=${CHECK_TIMEOUT:-6h}
python=${PYTHON:-python3}

# Start an empty log folder
case "$release_dir" in
  build/?*) ;;
  *)
    echo "RELEASE FAIL: RELEASE_DIR '$release_dir' does not lie under build/"
    exit 2
    ;;
esac
check_dir=$release_dir/checks
rm -rf "$check_dir"
mkdir -p "$check_dir"

# Mark the level outputs as old, so that make runs each check on the levels as
# built and never starts a flow stage because a source changed after the build.
make_check=(make --no-print-directory -o "$slice_dir/final.odb" -o "$slice_dir/final.v" \
  -o "$top_dir/final.odb" -o "$top_dir/final.v" -o "$top_dir/pdn.odb" THREADS="$threads")
openroad_check=(openroad -no_init -exit -threads "$threads")

# Note the commit before sign-off records its figures into the tree
commit=$(git rev-parse --short HEAD 2>/dev/null)
changes=$(git status --porcelain 2>/dev/null | wc -l)
started=$(date '+%Y-%m-%d %H:%M')

names=()
verdicts=()
figures=()
logs=()
count=0

selected() {
  [ -z "$only" ] || [[ ",$only," == *",$1,"* ]]
}

# Run one check into its log
run_check() {
  name=$1
  shift
  log=$check_dir/$name.log
  count=$((count + 1))
  echo "=== $name started $(date +%H:%M:%S), log $log"
  echo "command: $*" > "$log"
  start=$(date +%s)
  timeout "$limit" "$@" 2>&1 | tee -a "$log"
  status=${PIPESTATUS[0]}
  seconds=$(( $(date +%s) - start ))
  echo "exit status $status after $seconds s" >> "$log"
}

# Judge the PASS and FAIL lines of a target script
judge_lines() {
  local expected=$1 passes fails
  passes=$(grep -c '^PASS' "$log")
  fails=$(grep -c '^FAIL' "$log")
  verdict=FAIL
  figure=""
  if [ "$status" -eq 124 ]; then
    figure="timed out after $limit"
  elif [ $((passes + fails)) -eq 0 ]; then
    figure="no PASS or FAIL line, exit status $status"
  elif [ $((passes + fails)) -lt "$expected" ]; then
    figure="$((passes + fails)) of $expected verdict lines, exit status $status"
  elif [ "$fails" -eq 0 ] && [ "$status" -ne 0 ]; then
    figure="exit status $status"
  elif [ "$fails" -eq 0 ]; then
    verdict=PASS
  fi
}

# Put the check's figure ahead of a failure reason
add_figure() {
  if [ -n "$1" ]; then
    figure=$1${figure:+; $figure}
  fi
}

add_reason() {
  figure=${figure:+$figure; }$1
}

# Tell whether the check wrote a file, by its time against the check's start
written() {
  [ -f "$1" ] && [ "$(stat -c %Y "$1")" -ge "$start" ]
}

# Keep a copy of the files that the check wrote beside its log
keep_files() {
  local folder=$check_dir/$name file
  for file in "$@"; do
    if written "$file"; then
      mkdir -p "$folder"
      cp -p "$file" "$folder/"
    fi
  done
}

record() {
  names+=("$name")
  verdicts+=("$verdict")
  figures+=("$figure")
  logs+=("$log")
  echo "=== $name $verdict in $seconds s${figure:+: $figure}"
  echo "verdict $verdict${figure:+: $figure}" >> "$log"
}

# Read a sign-off report's verdict and check counts
read_report() {
  "$python" - "$1" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
names = {}
for check, result in report["checks"].items():
    names.setdefault(result["status"], []).append(check)
parts = []
for status in ["pass", "fail", "open", "n/a"] + sorted(set(names) - {"pass", "fail", "open", "n/a"}):
    if status in names:
        listed = f" ({' '.join(names[status])})" if status not in ("pass", "n/a") else ""
        parts.append(f"{len(names[status])} {status}{listed}")
print(report["verdict"])
print(", ".join(parts))
EOF
}

# Run sign-off on one level, or read an earlier run's report
signoff_check() {
  local level=$1 report line report_verdict
  name=signoff_$level
  selected "$name" || return 0
  if [ -n "$signoff_reports" ]; then
    report=$signoff_reports/$level/report.json
    log=$check_dir/$name.log
    count=$((count + 1))
    seconds=0
    echo "=== $name not run, reading $report"
    echo "sign-off not run, SIGNOFF_REPORTS=$signoff_reports gives $report" > "$log"
    line=""
  else
    report=$signoff_out/$level/report.json
    run_check "$name" signoff run "signoff/$level.toml" --record -j "$jobs" --out "$signoff_out/$level"
    line=$(grep -oE '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
  fi
  figure=""
  verdict=FAIL
  if [ -z "$signoff_reports" ] && [ "$status" -eq 124 ]; then
    figure="timed out after $limit"
  elif [ -z "$signoff_reports" ] && [ -z "$line" ]; then
    figure="no SIGNOFF verdict line, exit status $status"
  elif [ ! -f "$report" ]; then
    figure="no report $report"
  elif [ -z "$signoff_reports" ] && ! written "$report"; then
    figure="$report is older than this run"
  elif ! counts=$(read_report "$report" 2>> "$log"); then
    figure="cannot read $report"
  else
    report_verdict=$(echo "$counts" | head -n 1)
    figure="SIGNOFF $report_verdict, $(echo "$counts" | tail -n 1)"
    echo "report $report: $figure" >> "$log"
    if [ -n "$line" ] && [ "$line" != "SIGNOFF $report_verdict" ]; then
      figure="$figure; the console says $line"
    elif [ "$report_verdict" = PASS ] && [ -z "$signoff_reports" ] && [ "$status" -ne 0 ]; then
      figure="$figure; exit status $status"
    elif [ "$report_verdict" = PASS ]; then
      verdict=PASS
    fi
  fi
  record
}

# Sign-off, the partition first since the top reads its verdict
signoff_check ils_slice
signoff_check lajes_ils

# Scan shift through the partition's chains, then a cut chain
if selected scan_ils_slice; then
  run_check scan_ils_slice "${make_check[@]}" slice-scan-sim
  verdict=FAIL
  figure=$(awk '/^Reading / { run++ } run == 1 && /^Reading / { sub(/^Reading [^:]*: /, ""); chains = $0 }
    run == 1 && /^chain [0-9]+: length/ { wrong += $(NF - 1) }
    END { if (chains != "") printf "%s, %d wrong bits", chains, wrong }' "$log")
  if [ "$status" -eq 124 ]; then
    figure="timed out after $limit"
  elif ! grep -q '^PASS scan shift$' "$log"; then
    add_reason "no PASS scan shift line, exit status $status"
  elif ! grep -q '^PASS the cut chain was caught$' "$log"; then
    add_reason "the cut chain was not shown to fail, exit status $status"
  elif [ "$status" -ne 0 ]; then
    add_reason "exit status $status"
  else
    verdict=PASS
    figure="$figure, cut chain caught"
  fi
  record
fi

# Scan shift through the top's own chains
if selected scan_lajes_ils; then
  run_check scan_lajes_ils "${make_check[@]}" top-scan-sim
  judge_lines 1
  add_figure "$(awk '/^Reading / { sub(/^Reading [^:]*: /, ""); chains = $0 }
    /^chain [0-9]+: length/ { wrong += $(NF - 1) }
    END { if (chains != "") printf "%s, %d wrong bits", chains, wrong }' "$log")"
  record
fi

# Four-state reset simulation
if selected fourstate; then
  run_check fourstate tests/fourstate/run_fourstate.sh
  keep_files build/fourstate/fourstate.log build/fourstate/fourstate.build.log
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  verdict=FAIL
  figure=$line
  if [ "$status" -eq 124 ]; then
    figure="timed out after $limit"
  elif [ -z "$line" ]; then
    figure="no count line, exit status $status"
  elif [ "$status" -ne 0 ] || [ "${line#* passed, }" != "0 failed" ]; then
    add_reason "exit status $status"
  else
    verdict=PASS
  fi
  record
fi

# Flat timing, judged between registers
# The ports are timed against ideal clocks there, so only the register-to-register
# slack is held to zero; the clock targets are judged by clock_taps.tcl below.
if selected flat_timing; then
  run_check flat_timing "${make_check[@]}" flat-timing
  keep_files build/flat/{func,shift}.{SS,FF}.rpt
  verdict=FAIL
  runs=$(grep -c '^RESULT mode .* registers only: setup WNS' "$log")
  figure=$(awk '/^RESULT mode .* registers only:/ {
      setup = $(NF - 5); hold = $(NF - 1)
      if (n == 0 || setup < worst_setup) worst_setup = setup
      if (n == 0 || hold < worst_hold) worst_hold = hold
      n++
    }
    END { if (n) printf "registers: setup %.1f ps, hold %.1f ps, worst of %d runs", worst_setup, worst_hold, n }' "$log")
  met=$(awk '/^RESULT mode .* registers only:/ && ($(NF - 5) < 0 || $(NF - 1) < 0) { missed++ }
    END { print missed + 0 }' "$log")
  if [ "$status" -eq 124 ]; then
    figure="timed out after $limit"
  elif [ "$runs" -ne 4 ]; then
    add_reason "$runs of 4 runs reported, exit status $status"
  elif grep -q '^FAIL' "$log" || [ "$status" -ne 0 ]; then
    add_reason "a run failed, exit status $status"
  elif [ "$met" -ne 0 ]; then
    add_reason "negative slack in $met runs"
  else
    verdict=PASS
  fi
  record
fi

# Clock taps, insertion and skew through the hierarchy
if selected clock_hierarchy; then
  run_check clock_hierarchy "${make_check[@]}" targets-clock-top TOP_CTS_DB="$top_dir/final.odb"
  judge_lines 3
  add_figure "$(awk '/^(PASS|FAIL) / {
      verdict = $1; sub(/^(PASS|FAIL) +/, ""); sub(/, bar at most/, " over"); gsub(/  +/, " ")
      if (verdict == "PASS") sub(/ over .*/, "")
      out = out sep $0; sep = ", "
    }
    END { print out }' "$log")"
  record
fi

# Port registers against their mean arrival
if selected port_registers; then
  run_check port_registers "${make_check[@]}" targets-ports TOP_CTS_DB="$top_dir/final.odb"
  judge_lines 2
  add_figure "$(awk '/^(PASS|FAIL) .* port registers:/ {
      match($0, /from [0-9.]+ ps early to [0-9.]+ ps late/)
      out = out sep $2 " " substr($0, RSTART + 5, RLENGTH - 5); sep = ", "
    }
    END { print out }' "$log")"
  record
fi

# Hold-buffer area and SLVT share at each level
for level in ils_slice lajes_ils; do
  database=$slice_dir/final.odb
  if [ "$level" = lajes_ils ]; then
    database=$top_dir/final.odb
  fi
  if selected "hold_buffers_$level"; then
    run_check "hold_buffers_$level" env DATABASE="$database" "${openroad_check[@]}" scripts/targets/hold_buffer_area.tcl
    judge_lines 1
    add_figure "$(sed -n -E 's/^(PASS|FAIL) hold-buffer area ([0-9.]+%).*(bar under [0-9.]+%).*/\2 of cell area, \3/p' "$log")"
    record
  fi
  if selected "slvt_$level"; then
    run_check "slvt_$level" env DATABASE="$database" "${openroad_check[@]}" scripts/targets/slvt_share.tcl
    judge_lines 1
    add_figure "$(sed -n -E 's/^(PASS|FAIL) SLVT share ([0-9.]+%).*(bar at most [0-9.]+%).*/\2 of cells, \3/p' "$log")"
    record
  fi
done

# Partition supply drop through the top's grid
if selected partition_drop; then
  run_check partition_drop "${make_check[@]}" targets-drop
  judge_lines 8
  add_figure "$(awk '/^(PASS|FAIL) (VDD|VSS) .*% drop/ {
      value = $4; sub(/%/, "", value)
      if (n == 0 || value + 0 > worst) { worst = value + 0; where = $2 " " $3; bar = $NF }
      n++
    }
    END { if (n) { sub(/:$/, "", where); sub(/\)$/, "", bar); printf "worst %.2f%% on %s, bar %s", worst, where, bar } }' "$log")"
  record
fi

# Summarize
summary=$release_dir/summary.txt
failed=()
for i in "${!names[@]}"; do
  if [ "${verdicts[$i]}" != PASS ]; then
    failed+=("${names[$i]}")
  fi
done
width=0
for figure in "${figures[@]}"; do
  [ ${#figure} -gt "$width" ] && width=${#figure}
done
{
  echo "Release checks at $commit ($changes files changed), $threads threads, sign-off -j $jobs, started $started"
  if [ -n "$signoff_reports" ]; then
    echo "Sign-off was not run, and its verdicts are read from the reports in $signoff_reports."
  fi
  for i in "${!names[@]}"; do
    printf "%-24s %-4s  %-*s  %s\n" "${names[$i]}" "${verdicts[$i]}" "$width" "${figures[$i]}" "${logs[$i]}"
  done
  if [ "${#failed[@]}" -gt 0 ]; then
    echo "RELEASE FAIL: ${#failed[@]} of $count checks failed (${failed[*]})"
  elif [ "$count" -eq 0 ]; then
    echo "RELEASE FAIL: no check was selected by RELEASE_ONLY=$only"
  elif [ -n "$only" ] || [ -n "$signoff_reports" ]; then
    echo "RELEASE PARTIAL: $count of $count checks passed, but checks were left out or sign-off was not run"
  else
    echo "RELEASE PASS: $count of $count checks passed"
  fi
} > "$summary"
echo "=== summary, also in $summary"
cat "$summary"
if [ "${#failed[@]}" -gt 0 ] || [ "$count" -eq 0 ]; then
  exit 1
fi
