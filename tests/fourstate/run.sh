#!/usr/bin/env bash
# Four-state reset simulation
#
# Usage: tests/fourstate/run.sh NETLIST OUT_DIR [PLUSARG...]
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST OUT_DIR [PLUSARG...]" >&2
  exit 2
fi
netlist=$1
out_dir=$2
shift 2
time_limit=${FOURSTATE_TIMEOUT:-900}

cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" sim/macros/*.v; do
  if [ ! -f "$file" ]; then
    echo "fourstate: missing $file" >&2
    exit 1
  fi
done
mkdir -p "$out_dir"

# Compile the netlist with the functional cell models
# The models have no delays, so flops and latches get 1 ns to output to keep
# data launched by clk apart from the edges of the gated clocks.
echo "fourstate: compiling $netlist"
start=$(date +%s)
status=0
timeout "$time_limit" iverilog -g2012 -o "$out_dir/fourstate.vvp" -DFUNCTIONAL -DUNIT_DELAY=#1 -s fourstate_tb \
  tests/fourstate/fourstate_tb.sv "$netlist" sim/macros/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$out_dir/compile.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  cat "$out_dir/compile.log" >&2
  [ $status -eq 124 ] && echo "fourstate: compile timed out after $time_limit s" >&2
  echo "FOURSTATE FAIL compile" >&2
  exit 1
fi
echo "fourstate: compiled in $(( $(date +%s) - start )) s"

# Run from the all-X start
start=$(date +%s)
status=0
timeout "$time_limit" vvp -n "$out_dir/fourstate.vvp" "$@" > "$out_dir/sim.log" 2>&1 || status=$?
cat "$out_dir/sim.log"
echo "fourstate: simulated in $(( $(date +%s) - start )) s"
if [ $status -eq 124 ]; then
  echo "FOURSTATE FAIL simulation timed out after $time_limit s" >&2
  exit 1
fi
if [ $status -ne 0 ] || ! grep -qx "FOURSTATE PASS" "$out_dir/sim.log"; then
  echo "fourstate: failed, see $out_dir/sim.log" >&2
  exit 1
fi
