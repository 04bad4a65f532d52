#!/bin/sh
# Scan shift simulation of a stitched netlist in Icarus (arguments: netlist, chain list; by default those of BUILD)
cd "$(dirname "$0")/../.."
build=${BUILD:-build/lishui_acq}
netlist=${1:-${SCAN_NETLIST:-$build/final.v}}
chains=${2:-${SCAN_CHAINS:-$build/scan_chains.tsv}}
work=${SCAN_WORK:-build/tb/scan/shift}
mkdir -p "$work"
rm -f "$work/shift.log"

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

for file in "$netlist" "$chains"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set"

# cell models
# Yosys turns the kit's Liberty functions into Verilog. It skips the clock gates, whose latch is a
# statetable, so each ICG name gets a copy of our own model instead.
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
: > "$work/cells.ys"
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT RVT SLVT; do
    file=$(ls "$liberty"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2>/dev/null | head -n 1)
    [ -n "$file" ] || fail "no TT Liberty for $group $vt in $liberty"
    echo "read_liberty -ignore_miss_func -ignore_miss_dir $file" >> "$work/cells.ys"
    if [ "$group" = SEQ ]; then
      for cell in $(sed -n 's/^ *cell (\(ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\)).*/\1/p' "$file"); do
        sed "s/ICG_CELL/$cell/" tests/scan/clock_gate.sv
      done
    fi
  done
done > "$work/clock_gates.v"
echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
yosys -q "$work/cells.ys" > "$work/cells.log" 2>&1 || fail "Yosys cannot read the Liberty (see $work/cells.log)"

# Well taps, fill and decap have no function in the Liberty, so they get empty modules. Any other
# cell of the netlist without a model stops the run.
sed -n 's/^ *\([A-Za-z0-9_]*_ASAP7_75t_[A-Z]*\) .*(.*$/\1/p' "$netlist" | sort -u > "$work/masters.txt"
sed -n 's/^module \([A-Za-z0-9_]*\)(.*/\1/p; s/^module \([A-Za-z0-9_]*\) (.*/\1/p' \
  "$work/cells.v" "$work/clock_gates.v" | sort -u > "$work/models.txt"
: > "$work/physical.v"
for master in $(comm -23 "$work/masters.txt" "$work/models.txt"); do
  case $master in
    TAPCELL*|FILLER*|DECAP*) echo "module $master (); endmodule" >> "$work/physical.v" ;;
    *) fail "no model for cell $master" ;;
  esac
done

# the kit's RAM models, without the specify blocks that Icarus rejects
rams=""
for ram in fakeram_256x128 fakeram7_256x256; do
  sed '/specify/,/endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/$ram.v" > "$work/$ram.v" || fail "no model for $ram"
  rams="$rams $work/$ram.v"
done

# clock gate model
iverilog -g2012 -o "$work/clock_gate.vvp" -s clock_gate_tb tests/scan/clock_gate.sv tests/scan/clock_gate_tb.sv \
  > "$work/clock_gate.log" 2>&1 || fail "the clock gate check does not compile (see $work/clock_gate.log)"
vvp -n "$work/clock_gate.vvp" >> "$work/clock_gate.log" 2>&1
grep -qx "CLOCK GATE PASS" "$work/clock_gate.log" || { cat "$work/clock_gate.log"; fail "the clock gate model is wrong"; }

# shift
iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb "$netlist" "$work/cells.v" "$work/clock_gates.v" \
  "$work/physical.v" $rams tests/scan/scan_shift_tb.sv > "$work/compile.log" 2>&1 \
  || { tail -n 20 "$work/compile.log"; fail "the netlist does not compile in Icarus"; }
timeout "${SCAN_TIMEOUT:-600}" vvp -n "$work/shift.vvp" +chains="$chains" +seed="${SCAN_SEED:-1}" \
  > "$work/shift.log" 2>&1
grep -e '^chain ' -e 'cannot open' -e 'unreadable' -e 'listed twice' -e 'missing from' "$work/shift.log"
verdicts=$(grep -c '^SCAN SHIFT' "$work/shift.log")
[ "$verdicts" -eq 1 ] || fail "the simulation gave $verdicts verdicts (see $work/shift.log)"
grep '^SCAN SHIFT' "$work/shift.log"
grep -qx 'SCAN SHIFT PASS' "$work/shift.log"
