#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
threads=4
limit=300
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
  apt-get install -y rumur || { apt-get update && apt-get install -y rumur; } || exit 1
fi

# reset_link runs again with the far reset of its pclk side stuck asserted, as in a surviving
# mutant of the design
status=0
for entry in exchange pipeline reset_link reset_link:FAR_RESET_RELEASES; do
  model=${entry%%:*}
  constant=${entry#"$model"}
  constant=${constant#:}
  name=$model${constant:+-$constant}
  label="$model${constant:+ with $constant false}"
  source=$build/$name.m
  cp "$root/model/$model.m" "$source"
  if [ -n "$constant" ]; then
    sed -i "s/^  $constant: true;/  $constant: false;/" "$source"
  fi

  # rules named on the command line are set false, and some model must then fail
  for rule in "$@"; do
    sed -i "s/^  $rule: true;/  $rule: false;/" "$source"
  done

  if ! rumur --threads $threads --deadlock-detection off --output "$build/$name.c" "$source" \
      > "$build/$name.rumur.log" 2>&1; then
    cat "$build/$name.rumur.log"
    echo "$label: FAIL, rumur did not translate the model"
    status=1
    continue
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "$label: FAIL, the verifier did not compile"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout $limit "$build/$name" > "$build/$name.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1)

  if [ $rc -eq 124 ]; then
    echo "$label: FAIL, stopped after $limit s"
    status=1
  elif [ $rc -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    if [ $# -gt 0 ]; then
      echo "$label: passes with $*: $states in $seconds s"
    else
      echo "$label: PASS, $states in $seconds s"
    fi
  elif grep -Eq '^\s+(Assertion|invariant|liveness) .*failed|failed: ' "$build/$name.log"; then
    error=$(grep -E 'failed' "$build/$name.log" | head -1 | sed 's/^[[:space:]]*//')
    echo "$label: FAIL, $error, after $states in $seconds s (trace in $build/$name.log)"
    status=1
  else
    echo "$label: FAIL, exit code $rc without a result (see $build/$name.log)"
    status=1
  fi
done

if [ $# -gt 0 ]; then
  [ $status -ne 0 ] && exit 0
  echo "no model failed with $*"
  exit 1
fi
exit $status
