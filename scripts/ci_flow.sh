#!/bin/sh
set -eu
start=$(date +%s)

step() {
    begin=$(date +%s)
    echo "== $*"
    "$@"
    echo "== $* took $(( $(date +%s) - begin )) s"
}

case ${1:-} in
release)
    step make place
    step make check-floorplan
    step make check-floorplan-bad
    step make check-floorplan-settings-bad check-utilization-settings-bad
    step make flow-checks
    step make equivalence
    step make early
    ;;
g4266)
    step make g4266-place
    step make g4266-check-utilization
    step make g4266-check-floorplan
    step make g4266-check-settings-bad
    step make g4266-flow-checks
    step make g4266-equivalence
    step make g4266-early
    step make g4266-check-spares-placed
    ;;
north)
    step make north-place
    step make north-check-floorplan
    step make north-check-floorplan-bad
    step make north-check-settings-bad
    step make north-flow-checks
    step make north-equivalence
    step make north-early
    step make north-check-spares-placed
    ;;
g4266-routed)
    step make g4266-finish
    step make g4266-check-spares
    step make g4266-check-spares-bad
    ;;
*)
    echo "usage: scripts/ci_flow.sh release|g4266|g4266-routed|north" >&2
    exit 2
    ;;
esac
echo "== flow CI of $1 passed in $(( $(date +%s) - start )) s"
