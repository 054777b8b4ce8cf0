#!/bin/sh
set -e
output=$1
shift
inputs=""
while [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "stage input $1 is missing" >&2
    exit 1
  fi
  inputs="$inputs $1"
  shift
done
shift

stamp=$output.hash
hash=$( (echo "$@"; for file in $(echo $inputs | tr ' ' '\n' | sort -u); do echo "$file"; cat "$file"; done) | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$output is up to date"
  exit 0
fi

mkdir -p "$(dirname "$output")"
rm -f "$stamp"
log=${output%.*}.log
echo "$@ > $log"
if ! "$@" > "$log" 2>&1; then
  tail -20 "$log"
  echo "failed: $@ (log in $log)" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$@ did not write $output" >&2
  exit 1
fi
echo "$hash" > "$stamp"
