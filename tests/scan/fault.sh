#!/bin/sh
# Scan shift simulation of a netlist copy with one chain broken, which must fail on that chain alone
cd "$(dirname "$0")/../.."
netlist=${1:-${SCAN_NETLIST:-build/lishui_acq/final.v}}
chains=${2:-${SCAN_CHAINS:-build/lishui_acq/scan_chains.tsv}}
fault=${SCAN_FAULT:-tests/faults/scan_chain_bypass.tsv}
work=build/tb/scan/fault
mkdir -p "$work"

if ! python3 tests/scan/break_chain.py "$netlist" "$chains" "$fault" "$work/broken.v"; then
  echo "SCAN FAULT MISSED: no broken copy of $netlist"
  exit 1
fi
chain=$(grep -v '^#' "$fault" | sed -n '2s/\t.*//p')

SCAN_WORK=$work/run sh tests/scan/run.sh "$work/broken.v" "$chains" | tee "$work/run.log"
if grep -qx "SCAN SHIFT FAIL: chains $chain" "$work/run.log"; then
  echo "SCAN FAULT REJECTED: chain $chain"
else
  echo "SCAN FAULT MISSED: expected 'SCAN SHIFT FAIL: chains $chain'"
  exit 1
fi
