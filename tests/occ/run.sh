#!/bin/sh
# Four-state capture simulation of the clock controllers with Icarus
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${OCC_BUILD:-$root/build/occ}
mkdir -p "$build"
cd "$root"

iverilog -g2012 -Wall -Wno-timescale -o "$build/acq_occ_tb.vvp" -s acq_occ_tb \
  tests/occ/cells.v \
  rtl/acq_sync.sv \
  rtl/acq_clock_gate.sv \
  rtl/acq_occ.sv \
  rtl/acq_clock_mux.sv \
  tests/occ/acq_occ_tb.sv

vvp -n "$build/acq_occ_tb.vvp" | tee "$build/acq_occ_tb.log"

grep -qx 'OCC PASS' "$build/acq_occ_tb.log"
