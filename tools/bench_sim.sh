#!/usr/bin/env bash
# Runs the bench runs of a design.json in poppy, several at a time.
# Usage: tools/bench_sim.sh [PLUSARGS ...]   (no argument: all runs)
set -euo pipefail
cd "$(dirname "$0")/.."

design=${BENCH_DESIGN:-design.json}
out=${BENCH_OUT:-build/bench_sim}
jobs=${BENCH_JOBS:-7}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# FILE LIST AND RUNS
{
    for library in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
        echo "-v $cells/asap7sc7p5t_$library.v"
    done
    python3 -c '
import glob, json, os, sys
d = json.load(open(sys.argv[1]))
macros = os.path.join(os.path.dirname(sys.argv[1]), "tb/macros/*.sv")
for f in d["files"] + sorted(glob.glob(macros)) + d["bench"]["files"]:
    print(os.path.abspath(f))
' "$design"
} > "$out/files.f"
if [ $# -gt 0 ]; then
    printf '%s\n' "$*" > "$out/runs.txt"
else
    python3 -c '
import json, sys
for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(p)
' "$design" > "$out/runs.txt"
fi
period=$(python3 -c '
import json, sys
print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"))
' "$design")

# RUNS, SIDE BY SIDE
run_one() {
    local run=$1
    local name
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    local status=0
    # shellcheck disable=SC2086
    timeout 3000 poppy sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -top dre_tb -f "$out/files.f" \
        $run +period_ns=$period > "$out/$name.log" 2>&1 || status=$?
    echo "$status" > "$out/$name.status"
}
export -f run_one
export out period
xargs -d '\n' -P "$jobs" -I{} bash -c 'run_one "$1"' _ {} < "$out/runs.txt"

# VERDICTS
# The simulator goes on past an error, so a run passes only with exit status 0,
# BENCH PASS, no error line and a test line that counts 0 errors.
passed=0
failed=0
while read -r run; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    log=$out/$name.log
    if [ "$(cat "$out/$name.status" 2>/dev/null)" = 0 ] && grep -qx 'BENCH PASS' "$log" \
        && ! grep -q -E '^ERROR|BENCH FAIL|%Error' "$log" && grep -q -E '^test .*, 0 errors$' "$log"; then
        passed=$((passed + 1))
        echo "pass  $run"
    else
        failed=$((failed + 1))
        echo "FAIL  $run: $(grep -m1 -E '^ERROR|FAIL|rror' "$log" | cut -c1-160)"
    fi
    grep -h "^FIGURE" "$log" || true
done < "$out/runs.txt"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
