#!/usr/bin/env bash
# Stage runner keyed on input content
set -euo pipefail

name=$1
output=$2
inputs=$3
command=$4
state_dir=$FLOW_BUILD/state
log_dir=$FLOW_BUILD/logs
mkdir -p "$state_dir" "$log_dir" "$FLOW_BUILD/reports"

# Hash every input file and the command
# A stage runs again only when this differs from the hash stored after its
# last good run, so file dates never matter.
hash=$( {
  for input in $inputs; do
    if [ ! -f "$input" ]; then
      echo "$name: missing input $input" >&2
      exit 1
    fi
    printf '%s ' "$(basename "$input")"
    sha256sum < "$input"
  done
  printf '%s\n' "$command"
} | sha256sum | cut -d' ' -f1 )

# Skip the stage when nothing changed
if [ -f "$output" ] && [ -f "$state_dir/$name.hash" ] && [ "$(cat "$state_dir/$name.hash")" = "$hash" ]; then
  echo "$name: inputs unchanged, kept $output"
  exit 0
fi

# Run it, log it and time it
echo "$name: running, log $log_dir/$name.log"
rm -f "$state_dir/$name.hash"
start=$(date +%s)
if ! bash -c "$command" > "$log_dir/$name.log" 2>&1; then
  tail -n 30 "$log_dir/$name.log"
  echo "$name: FAILED after $(( $(date +%s) - start )) s, see $log_dir/$name.log"
  exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "$hash" > "$state_dir/$name.hash"
echo "$name $seconds" >> "$FLOW_BUILD/reports/runtime.txt"
echo "$name: done in $seconds s"
