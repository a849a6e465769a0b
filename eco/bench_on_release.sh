#!/bin/sh
# The release 1.1 testbench and model against the release 1.0 RTL, or against the RTL folder given.
# Exits 0 only when the refresh or registers run fails with BENCH FAIL or an $error of the bench.
set -u
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
source_dir=build/eco1/src
out=build/eco1/bench_release
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

[ -f "$source_dir/design.json" ] || { echo "no patched copy in $source_dir (make eco1-source)"; exit 2; }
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
failed=0
for test in refresh registers; do
    log=$out/$test.log
    timeout 300 "$out/obj/bench" +test=$test +period_ns=1.25 +verilator+quiet +verilator+error+limit+100 \
        > "$log" 2>&1
    grep -E '^BENCH FAIL|Assertion failed in dre_tb\.' "$log" | grep -v 'in dre_tb\.dut\.' > "$out/$test.failures"
    if [ -s "$out/$test.failures" ]; then
        failed=$((failed + 1))
        echo "FAIL  test=$test"
        sed -e 's/^\[[0-9]*\] %Error: [^ ]* Assertion failed in //' "$out/$test.failures" | cut -c1-200 | head -n 20
    elif grep -q '^BENCH PASS' "$log"; then
        echo "pass  test=$test"
    else
        echo "no verdict  test=$test: $(tail -n 1 "$log")"
    fi
done

if [ "$failed" -eq 0 ]; then
    echo "no run failed against $rtl_dir: the bench does not tell this RTL from release 1.1"
    exit 1
fi
echo "$failed of 2 runs failed against $rtl_dir"
