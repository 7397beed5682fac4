#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs changed.
# usage: stage.sh KEY_FILE OUTPUT [INPUT ...] -- COMMAND ...
# An input is a file (its content is hashed) or a literal setting such as NAME=VALUE.
set -euo pipefail

key_file=$1
output=$2
shift 2

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage.sh: no command after --" >&2
  exit 2
fi
shift

key=$(
  for input in "${inputs[@]}"; do
    if [ -f "$input" ]; then
      printf '%s %s\n' "$(basename "$input")" "$(sha256sum < "$input" | cut -d' ' -f1)"
    elif [[ "$input" == *=* ]]; then
      printf '%s\n' "$input"
    else
      echo "stage.sh: input $input does not exist" >&2
      exit 2
    fi
  done | sha256sum | cut -d' ' -f1
)

if [ -f "$key_file" ] && [ -f "$output" ] && [ "$(cat "$key_file")" = "$key" ]; then
  echo "$(basename "$key_file" .key): inputs unchanged, $(basename "$output") kept"
  exit 0
fi

rm -f "$key_file"
mkdir -p "$(dirname "$key_file")"
start=$(date +%s)
"$@"
echo "$key" > "$key_file"
echo "$(basename "$key_file" .key): $(( $(date +%s) - start )) s"
