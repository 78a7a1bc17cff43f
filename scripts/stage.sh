#!/usr/bin/env bash
# Flow stage runner

set -u -o pipefail

name=$1
stamp=$2
log=$3
shift 3

inputs=()
outputs=()
variables=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  case $1 in
    -i) inputs+=("$2"); shift 2 ;;
    -o) outputs+=("$2"); shift 2 ;;
    -e) variables+=("$2"); shift 2 ;;
    *) echo "$name: unknown option $1" >&2; exit 2 ;;
  esac
done
if [ "${1:-}" != "--" ]; then
  echo "usage: stage.sh NAME STAMP LOG [-i INPUT]... [-o OUTPUT]... [-e VARIABLE]... -- COMMAND..." >&2
  exit 2
fi
shift

# Hash the inputs and variables. Inputs may be stamps of earlier stages, so
# that a change travels downstream.
key=$(
  for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
      echo "$name: missing input $input" >&2
      exit 1
    fi
    printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
  done
  for variable in "${variables[@]}"; do
    printf '%s=%s\n' "$variable" "${!variable:-}"
  done
  printf 'command %s\n' "$*"
) || exit 1
key=$(printf '%s' "$key" | sha256sum | cut -d' ' -f1)

# Skip a stage whose record matches and whose outputs exist
current=yes
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$key" ]; then
  current=no
fi
for output in "${outputs[@]}"; do
  if [ ! -e "$output" ]; then
    current=no
  fi
done
if [ $current = yes ]; then
  echo "$name: up to date"
  exit 0
fi

# Run the stage
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  tail -n 30 "$log"
  echo "$name: failed after ${elapsed} s (exit $status)"
  exit 1
fi
for output in "${outputs[@]}"; do
  if [ ! -e "$output" ]; then
    echo "$name: failed, $output was not written"
    exit 1
  fi
done
echo "$key" > "$stamp"
echo "$name: done in ${elapsed} s"
