#!/bin/sh
set -eu
name=$1
inputs=$2
outputs=$3
shift 3

logs=${FLOW_BUILD:-build/flow}/logs
mkdir -p "$logs"
stamp=$logs/$name.sha256

for file in $inputs; do
    if [ ! -f "$file" ]; then
        echo "stage $name: input $file is missing" >&2
        exit 1
    fi
done
hash=$( {
    printf '%s\n' "$*"
    for file in $inputs; do
        printf '%s\n' "$file"
        cat "$file"
    done
} | sha256sum | cut -c1-64 )

# The stage is fresh when its inputs and command hash as at the last good run.
fresh=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || fresh=no
for file in $outputs; do
    [ -f "$file" ] || fresh=no
done
if [ "$fresh" = yes ]; then
    echo "stage $name: up to date"
    exit 0
fi

rm -f "$stamp"
start=$(date +%s)
echo "stage $name: $*"
if "$@" > "$logs/$name.log" 2>&1; then
    status=0
else
    status=$?
fi
end=$(date +%s)
echo "$name $((end - start)) s" > "$logs/$name.time"
if [ "$status" -ne 0 ]; then
    tail -n 30 "$logs/$name.log"
    echo "stage $name: failed ($status) after $((end - start)) s, log in $logs/$name.log" >&2
    exit "$status"
fi
for file in $outputs; do
    if [ ! -f "$file" ]; then
        echo "stage $name: $file was not written" >&2
        exit 1
    fi
done
echo "$hash" > "$stamp"
echo "stage $name: done in $((end - start)) s"
