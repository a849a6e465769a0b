#!/bin/sh
# The release 1.5 testbench and model against release 1.4's RTL of the 4266 grade, or against the
# RTL folder given. Exits 0 only when every run with stop-on-mismatch checks fails on one of them.
set -u
cd "$(dirname "$0")/.."

rtl_dir=${1:-build/g4266/src/rtl}
source_dir=build/eco2/src
out=build/eco2/bench_release
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
runs="registers reset_core reset_fab reset_apb turnaround"
checks='stop on mismatch|mismatch event|ID read|CONTROL'

[ -f "$source_dir/design.json" ] || { echo "no patched copy in $source_dir (make eco2-source)"; exit 2; }
[ -d "$rtl_dir" ] || { echo "no RTL folder $rtl_dir"; exit 2; }

# FILE LIST
# The RTL comes from rtl_dir, the macro models, model and testbench from the patched copy.
files=$(python3 - "$rtl_dir" "$source_dir" <<'PY'
import glob, json, sys
rtl_dir, source_dir = sys.argv[1:]
design = json.load(open("design.json"))
patched = json.load(open(f"{source_dir}/design.json"))
names = [f"{rtl_dir}/{name.split('/', 1)[1]}" for name in design["files"]]
names += sorted(glob.glob(f"{source_dir}/tb/macros/*.sv")) + patched["bench"]["files"]
print("\n".join(names))
PY
) || { echo "file list not read from design.json"; exit 2; }
period=$(python3 -c '
import json, sys
print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"))
' "$source_dir/design.json") || { echo "clk_core period not read from $source_dir/design.json"; exit 2; }

# BUILD
rm -rf "$out"
mkdir -p "$out"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    --top dre_tb -Mdir "$out/obj" -o bench $files \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "bench build failed against $rtl_dir"
    exit 2
fi

# RUNS
# The error limit lets a run go on after its first $error, so that every failing check is listed.
# A run counts only when it ends with a verdict and one of its failures is a stop-on-mismatch check.
caught=0
missed=0
undecided=0
for test in $runs; do
    log=$out/$test.log
    timeout 300 "$out/obj/bench" +test=$test +period_ns=$period +verilator+quiet +verilator+error+limit+100000 \
        > "$log" 2>&1
    grep -E '^BENCH FAIL|Assertion failed in dre_tb\.' "$log" | grep -v 'in dre_tb\.dut\.' > "$out/$test.failures"
    if ! grep -q -E '^BENCH (PASS|FAIL)' "$log"; then
        undecided=$((undecided + 1))
        echo "no verdict  test=$test: $(tail -n 1 "$log")"
    elif grep -q -E "$checks" "$out/$test.failures"; then
        caught=$((caught + 1))
        echo "FAIL  test=$test"
        grep -E "$checks" "$out/$test.failures" | sed -e 's/^\[[0-9]*\] %Error: [^ ]* Assertion failed in //' \
            | cut -c1-200 | head -n 8
    elif [ -s "$out/$test.failures" ]; then
        missed=$((missed + 1))
        echo "FAIL  test=$test, on no stop-on-mismatch check"
        sed -e 's/^\[[0-9]*\] %Error: [^ ]* Assertion failed in //' "$out/$test.failures" | cut -c1-200 | head -n 4
    else
        missed=$((missed + 1))
        echo "pass  test=$test"
    fi
done

total=$(echo $runs | wc -w)
echo "$caught of $total runs failed on stop-on-mismatch checks against $rtl_dir"
[ "$undecided" -eq 0 ] || exit 2
if [ "$missed" -ne 0 ]; then
    echo "the bench does not tell this RTL from release 1.5 in every run"
    exit 1
fi
