#!/bin/sh
# Four-state capture simulation of the clock controllers with Icarus
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${OCC_BUILD:-$root/build/occ}
mkdir -p "$build"
cd "$root"

# A build folder with a patched copy of the sources (the ECO's) is simulated from that copy.
folder=${BUILD:-build/lishui_acq}
sources=.
if [ -d "$folder/src/rtl" ]; then
  sources=$folder/src
fi

iverilog -g2012 -Wall -Wno-timescale -o "$build/acq_occ_tb.vvp" -s acq_occ_tb \
  "$sources/tests/occ/cells.v" \
  "$sources/rtl/acq_sync.sv" \
  "$sources/rtl/acq_clock_gate.sv" \
  "$sources/rtl/acq_occ.sv" \
  "$sources/rtl/acq_clock_mux.sv" \
  "$sources/tests/occ/acq_occ_tb.sv"

vvp -n "$build/acq_occ_tb.vvp" | tee "$build/acq_occ_tb.log"

grep -qx 'OCC PASS' "$build/acq_occ_tb.log"
