#!/usr/bin/env bash
# Builds the top-level testbench in Verilator and runs every run of design.json.
# Usage: scripts/bench.sh [PLUSARGS ...]   (no argument: all runs)
# BENCH_RUNS="+test=a;+test=b" runs several runs that design.json does not list.
set -euo pipefail
cd "$(dirname "$0")/.."

# A speed grade's copy gives its own design.json (BENCH_DESIGN) and build folder (BENCH_OUT).
design=${BENCH_DESIGN:-design.json}
out=${BENCH_OUT:-build/bench}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

readarray -t files < <(python3 -c '
import glob, json, os, sys
d = json.load(open(sys.argv[1]))
macros = os.path.join(os.path.dirname(sys.argv[1]), "tb/macros/*.sv")
for f in d["files"] + sorted(glob.glob(macros)) + d["bench"]["files"]:
    print(f)
' "$design")
readarray -t runs < <(python3 -c '
import json, sys
for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(p)
' "$design")
period=$(python3 -c '
import json, sys
print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"))
' "$design")
if [ $# -gt 0 ]; then
    runs=("$*")
elif [ -n "${BENCH_RUNS:-}" ]; then
    IFS=';' read -ra runs <<< "$BENCH_RUNS"
fi

# The kit's cell models give the clock mux and clock gate cells of the RTL.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 8 \
    --top dre_tb -Mdir "$out/obj" -o bench \
    "${files[@]}" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "bench build failed"
    exit 1
}

passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    read -ra args <<< "$run"
    if timeout 120 "$out/obj/bench" "${args[@]}" +period_ns=$period +verilator+quiet > "$out/$name.log" 2>&1 \
        && [ "$(grep -v '^- ' "$out/$name.log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q -E '^BENCH FAIL|%Error' "$out/$name.log"; then
        passed=$((passed + 1))
        echo "pass  $run"
    else
        failed=$((failed + 1))
        echo "FAIL  $run: $(grep -m1 -E 'FAIL|Error|error' "$out/$name.log" | cut -c1-160)"
    fi
    grep -h "^FIGURE" "$out/$name.log" || true
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
