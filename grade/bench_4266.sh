#!/bin/sh
set -u
cd "$(dirname "$0")/.."

source_dir=${1:-build/grade4266/src}
out=${2:-build/grade4266/bench}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# PATCHED COPY
sh eco/make_source.sh "$source_dir" eco/hot_rate_rtl.patch eco/hot_rate_model.patch eco/hot_rate_bench.patch \
    grade/bench_4266.patch || exit 2
files=$(python3 - "$source_dir" <<'PY'
import glob, json, sys
design = json.load(open(f"{sys.argv[1]}/design.json"))
names = design["files"] + sorted(glob.glob(f"{sys.argv[1]}/tb/macros/*.sv")) + design["bench"]["files"]
print("\n".join(names))
PY
)

# BUILD
rm -rf "$out"
mkdir -p "$out"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 8 \
    --top dre_tb -Mdir "$out/obj" -o bench $files \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "bench build failed"
    exit 2
fi

# RUNS
# No +period_ns: the grade's bench sets clk_core from its own default, as the sign-off does.
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$source_dir/design.json" > "$out/runs.txt"
passed=0
failed=0
while read -r run; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    log=$out/$name.log
    if timeout 300 "$out/obj/bench" $run +verilator+quiet > "$log" 2>&1 < /dev/null \
        && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q -E '^BENCH FAIL|%Error' "$log"; then
        passed=$((passed + 1))
        echo "pass  $run"
    else
        failed=$((failed + 1))
        echo "FAIL  $run: $(grep -m1 -E 'FAIL|Error|error' "$log" | cut -c1-160)"
    fi
    grep -h '^FIGURE' "$log"
done < "$out/runs.txt"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
