#!/bin/sh
# Judges the replay mends' tests: each passes with the mends and fails without its own on its message.
set -u
out=$1
expected=$2
status=0
[ -s "$expected" ] || { echo "FAIL  no expected messages in $expected"; exit 1; }
for grade in grade_3200 g4266; do
    while read -r test part message; do
        [ -n "$test" ] || continue
        full=$out/$grade.log
        without=$out/${grade}_without_$part.log
        for log in "$full" "$without"; do
            if [ ! -f "$log" ] || grep -q 'bench build failed' "$log" || ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
                echo "FAIL  $grade $test: no verdict in $log"
                status=1
                continue 2
            fi
        done
        run_log=$out/bench/${grade}_without_$part/test-$test.log
        if ! grep -qx "pass  +test=$test" "$full"; then
            echo "FAIL  $grade $test: fails with the mends: $(grep "+test=$test:" "$full" | cut -c1-160)"
            status=1
        elif ! grep -q "^FAIL  +test=$test:" "$without"; then
            echo "FAIL  $grade $test: passes without mend/${part}_rtl.patch"
            status=1
        elif ! grep -qE "$message" "$run_log"; then
            echo "FAIL  $grade $test: fails without mend/${part}_rtl.patch, not on its fault: $(grep -m1 -E 'FAIL|Error' "$run_log" | cut -c1-160)"
            status=1
        else
            echo "pass  $grade $test: without mend/${part}_rtl.patch $(grep -m1 -oE "$message" "$run_log" | cut -c1-120)"
        fi
    done < "$expected"
done
exit $status
