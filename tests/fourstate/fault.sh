#!/usr/bin/env bash
# Four-state test on a netlist with the core reset cut
#
# Usage: tests/fourstate/fault.sh NETLIST OUT_DIR
# Passes only when the four-state test fails on the copy with an unknown
# control output.
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST OUT_DIR" >&2
  exit 2
fi
netlist=$1
out_dir=$2
mkdir -p "$out_dir"

# Disconnect every pin on the rst_n port net
pins=$(grep -cE '\.[A-Za-z0-9_]+\(rst_n\)' "$netlist" || true)
sed -E 's/\.([A-Za-z0-9_]+)\(rst_n\)/.\1()/g' "$netlist" > "$out_dir/cut_rst_n.v"
kept=$(grep -cE '\(rst_n\)' "$out_dir/cut_rst_n.v" || true)
if [ "$pins" -eq 0 ] || [ "$kept" -ne 0 ]; then
  echo "fourstate fault: could not cut rst_n in $netlist" >&2
  exit 1
fi
echo "fourstate fault: $pins pin(s) disconnected from rst_n in $out_dir/cut_rst_n.v"

# Expect the test to fail on an unknown control output
status=0
tests/fourstate/run.sh "$out_dir/cut_rst_n.v" "$out_dir" || status=$?
if [ $status -eq 0 ]; then
  echo "FOURSTATE FAULT MISSED: the test passed with rst_n cut" >&2
  exit 1
fi
if ! grep -q "control output unknown" "$out_dir/sim.log"; then
  echo "FOURSTATE FAULT MISSED: the test failed, but not on an unknown output" >&2
  exit 1
fi
echo "FOURSTATE FAULT CAUGHT"
