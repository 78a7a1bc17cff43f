#!/usr/bin/env bash
# Idle power ratio with the two dumps swapped
#
# Usage: tests/power/fault.sh RUN_DIR [ARGUMENT...]
# RUN_DIR holds idle.vcd and workload.vcd from scripts/idle_power.sh, and the
# arguments are the ones that run was given apart from --out. Passes only
# when the ratio check fails with the full-load dump taken as the idle one.
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 1 ]; then
  echo "usage: $0 RUN_DIR [ARGUMENT...]" >&2
  exit 2
fi
run_dir=$1
shift
for run in idle workload; do
  if [ ! -f "$run_dir/$run.vcd" ]; then
    echo "idle power fault: missing $run_dir/$run.vcd" >&2
    exit 1
  fi
done

# Run the ratio on the swapped dumps
status=0
scripts/idle_power.sh "$@" --out "$run_dir/swapped" --activity "$run_dir/workload.vcd" "$run_dir/idle.vcd" \
  > "$run_dir/swapped.log" 2>&1 || status=$?
cat "$run_dir/swapped.log"
if [ $status -eq 0 ]; then
  echo "IDLE POWER FAULT MISSED: the check passed with the dumps swapped" >&2
  exit 1
fi

# Expect the ratio itself to fail, above one
ratio=$(awk '$1 == "IDLE" && $2 == "POWER" && $3 == "FAIL" && $4 == "ratio" { print $5 }' "$run_dir/swapped.log")
if [ -z "$ratio" ] || ! awk -v ratio="$ratio" 'BEGIN { exit !(ratio > 1) }'; then
  echo "IDLE POWER FAULT MISSED: the check failed, but not on a ratio above one" >&2
  exit 1
fi
echo "IDLE POWER FAULT CAUGHT ratio $ratio"
