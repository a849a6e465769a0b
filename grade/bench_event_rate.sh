#!/bin/sh
# Event loss at the command peak with m_axis_tready high, in the grade's copy at its own clk_core
# period and at the release period. Exits 1 when either run fails.
set -u
cd "$(dirname "$0")/.."

source_dir=build/g4266/event_rate
out=${EVENT_RATE_OUT:-build/g4266/event_rate_bench}
runner=${BENCH_RUNNER:-scripts/bench.sh}

# PATCHED COPY
# The grade's patches come from make, in its order.
if [ -z "${EVENT_RATE_PATCHES:-}" ]; then
    echo "FAIL  EVENT_RATE_PATCHES is not set (run make g4266-event-rate)"
    exit 1
fi
env SOURCE_CLOCKS=clk_core=0.9375 sh eco/make_source.sh "$source_dir" $EVENT_RATE_PATCHES \
    tests/cases/bench_event_rate.patch > /dev/null || exit 1

# RUNS
# The first +period_ns on the command line is the one the bench takes.
failed=0
for period in 0.9375 1.25; do
    log=$out/period_$period.log
    mkdir -p "$out"
    if BENCH_DESIGN=$source_dir/design.json BENCH_OUT=$out $runner +test=event_rate +period_ns=$period \
        > "$log" 2>&1; then
        echo "pass  event_rate at $period ns"
    else
        failed=1
        echo "FAIL  event_rate at $period ns: $(grep -m1 -E '^FAIL|failed' "$log" | cut -c1-200)"
    fi
    grep '^FIGURE' "$log" | grep -v 'FIGURE cycles'
done
exit $failed
