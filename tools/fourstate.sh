#!/bin/sh
# Usage: tools/fourstate.sh WORK_DIR rtl|netlist DESIGN_FILE...
set -eu
work=$1
kind=$2
shift 2
mkdir -p "$work"

# SOURCES
# Kit cells come from the platform's RVT models at run time; a netlist's LVT
# and SLVT cells get wrappers around them.
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
list=$work/files.f
: > "$list"
for model in "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v; do
    echo "-v $model" >> "$list"
done
# The RTL's assertions run too; a netlist has none.
options="--top dre_reset_tb --seed 1 --threads 2 --build-threads 2"
if [ "$kind" = netlist ]; then
    python3 scripts/cell_aliases.py "$work/aliases.v" "$@"
    echo "$work/aliases.v" >> "$list"
    options="$options -nospecify"
fi
for file in tb/macros/*.sv "$@" tests/fourstate/dre_reset_tb.sv; do
    echo "$file" >> "$list"
done

# RUN
status=0
poppy sim -f "$list" $options > "$work/sim.log" 2>&1 || status=$?
grep -E "^(FIGURE|UNKNOWN|PASS)" "$work/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^PASS" "$work/sim.log"; then
    grep -E "^(ERROR|FATAL)" "$work/sim.log" | head -n 5 || true
    echo "FAIL ($kind, simulator exit $status, log in $work/sim.log)"
    exit 1
fi
