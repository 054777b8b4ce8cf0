#!/usr/bin/env bash
set -euo pipefail

model=$1
run=$2
shift 2
source_file=model/$model.m
build=build/model
limit=300

mkdir -p "$build"
command -v rumur > /dev/null || { echo "$run: rumur not found (apt-get install rumur)"; exit 1; }
[ -f "$source_file" ] || { echo "$run: $source_file not found"; exit 1; }

# Sizes are overridden in a copy, so that every run is checked from the same rules.
cp "$source_file" "$build/$run.m"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  count=$(grep -cE "^  $name: " "$build/$run.m" || true)
  if [ "$count" != 1 ]; then
    echo "$run: constant $name not found once in $source_file"
    exit 1
  fi
  sed -i -E "s/^(  $name: )[^;]*;/\1$value;/" "$build/$run.m"
done

rumur --quiet --deadlock-detection stuck --output "$build/$run.c" "$build/$run.m"
cc -O2 -mcx16 -pthread -o "$build/$run" "$build/$run.c"

start=$(date +%s)
status=0
timeout "$limit" "$build/$run" > "$build/$run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

explored=$(grep -E '^\s*[0-9]+ states, [0-9]+ rules fired' "$build/$run.log" | tail -1 | sed -E 's/^\s*//' || true)
if [ "$status" = 124 ]; then
  echo "$run: FAIL, no result within $limit s (log $build/$run.log)"
  exit 1
fi
if [ "$status" != 0 ] || ! grep -q 'No error found' "$build/$run.log"; then
  echo "$run: FAIL after $seconds s, $explored"
  grep -E '^\s+(invariant .* failed|Assertion failed|deadlock|cover .* not hit|.*read of undefined)' "$build/$run.log" | head -5
  echo "trace in $build/$run.log"
  exit 1
fi
echo "$run: pass in $seconds s, $explored"
