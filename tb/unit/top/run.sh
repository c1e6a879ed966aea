#!/bin/sh
# Build and run the top's unit testbench in Verilator, then twice more with a
# fault put in, each of which must stop on the design's own assertion.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_top}
mkdir -p "$build"
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  -Wno-UNUSEDSIGNAL -Wno-INITIALDLY -Wno-IMPLICITSTATIC -Wno-TIMESCALEMOD \
  --top-module tb_top -Mdir "$build" -o tb_top "$@" \
  "$root"/rtl/fre_pkg.sv \
  "$root"/tb/models/*.sv \
  "$root"/rtl/fre_sync.sv "$root"/rtl/fre_clock_gate.sv \
  "$root"/rtl/fre_clock_mux.sv "$root"/rtl/fre_clock_reset.sv "$root"/rtl/fre_registers.sv \
  "$root"/rtl/fre_tile_params.sv "$root"/rtl/fre_weight_commit.sv "$root"/rtl/fre_status.sv \
  "$root"/rtl/fre_receiver.sv "$root"/rtl/fre_sequencer.sv "$root"/rtl/fre_output.sv \
  "$root"/rtl/fre_channel.sv "$root"/rtl/fre_top.sv \
  "$root"/tb/unit/top/standin/fre_lane.sv "$root"/tb/unit/top/standin/fre_combine.sv \
  "$root"/tb/unit/top/tb_top.sv

"$build"/tb_top | tee "$build"/pass.log
grep -q '^PASS$' "$build"/pass.log

for fault in break_latency break_skid; do
  if "$build"/tb_top +$fault > "$build"/$fault.log 2>&1; then
    echo "FAIL: $fault ran to its end"
    exit 1
  fi
  if ! grep -q 'Assertion failed' "$build"/$fault.log; then
    echo "FAIL: $fault stopped without an assertion"
    exit 1
  fi
  grep -m 1 'Assertion failed' "$build"/$fault.log
done
echo "faults detected"
