#!/bin/bash
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "$name: missing input $input" >&2
    exit 1
  fi
done

stamp="$output.hash"
hash=$( {
  for input in "${inputs[@]}"; do
    echo "$input $(sha256sum < "$input")"
  done
  echo "$*"
  env | grep -E '^(LEVEL|TOP|FILES|BLACKBOXES|MACRO_LIBS|PERIOD_PS|THREADS|LANE_DIR)=' | sort
} | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: up to date"
  exit 0
fi

log="$(dirname "$output")/logs/$name.log"
mkdir -p "$(dirname "$log")"
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -20 "$log" >&2
  echo "$name: failed" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$name: $output was not written" >&2
  exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
