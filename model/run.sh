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

status=0
for model in exchange pipeline; do
  source=$build/$model.m
  cp "$root/model/$model.m" "$source"

  # rules named on the command line are set false, and some model must then fail
  for rule in "$@"; do
    sed -i "s/^  $rule: true;/  $rule: false;/" "$source"
  done

  if ! rumur --threads $threads --deadlock-detection off --output "$build/$model.c" "$source" \
      > "$build/$model.rumur.log" 2>&1; then
    cat "$build/$model.rumur.log"
    echo "$model: FAIL, rumur did not translate the model"
    status=1
    continue
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread; then
    echo "$model: FAIL, the verifier did not compile"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout $limit "$build/$model" > "$build/$model.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$model.log" | tail -1)

  if [ $rc -eq 124 ]; then
    echo "$model: FAIL, stopped after $limit s"
    status=1
  elif [ $rc -eq 0 ] && grep -q 'No error found' "$build/$model.log"; then
    if [ $# -gt 0 ]; then
      echo "$model: passes with $*: $states in $seconds s"
    else
      echo "$model: PASS, $states in $seconds s"
    fi
  elif grep -Eq '^\s+(Assertion|invariant|liveness) .*failed|failed: ' "$build/$model.log"; then
    error=$(grep -E 'failed' "$build/$model.log" | head -1 | sed 's/^[[:space:]]*//')
    echo "$model: FAIL, $error, after $states in $seconds s (trace in $build/$model.log)"
    status=1
  else
    echo "$model: FAIL, exit code $rc without a result (see $build/$model.log)"
    status=1
  fi
done

if [ $# -gt 0 ]; then
  [ $status -ne 0 ] && exit 0
  echo "no model failed with $*"
  exit 1
fi
exit $status
