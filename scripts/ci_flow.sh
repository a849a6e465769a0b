#!/bin/sh
set -eu
start=$(date +%s)

step() {
    begin=$(date +%s)
    echo "== $*"
    "$@"
    echo "== $* took $(( $(date +%s) - begin )) s"
}

step make place
step make check-floorplan
step make check-floorplan-bad
step make flow-checks
step make equivalence
step make early
echo "== flow CI passed in $(( $(date +%s) - start )) s"
