#!/bin/sh
# Four-state reset simulation of the whole top in Icarus. An optional argument
# replaces rtl/lishui_acq.sv, so the check can be tried on a broken top.
cd "$(dirname "$0")/../.."
work=${RESET_WORK:-build/tb/reset_x}
mkdir -p $work

top=${1:-rtl/lishui_acq.sv}

# the kit's RAM models OR each write into the old word, and Icarus rejects their specify blocks
for ram in fakeram_256x128 fakeram7_256x256; do
  sed -e '/specify/,/endspecify/d' -e 's/<= *(wd_in) *| *(mem\[addr_in\]);/<= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/$ram.v" > $work/$ram.v
done

# Icarus 13 cannot parse some SystemVerilog of the estimator (enum casts, struct members of
# unpacked arrays), so Yosys elaborates the RTL to generic gates first. Registers without a
# reset start as X there, as in the RTL, and the gates pass X on pessimistically.
sources="rtl/acq_pkg.sv $(ls rtl/*.sv | grep -v -e '/acq_pkg\.sv$' -e '/lishui_acq\.sv$' | tr "\n" " ") $top"
cat > $work/elaborate.ys <<YOSYS
read_verilog -sv -lib tests/reset_x/kit_cells.v
read_verilog -sv -lib $work/fakeram_256x128.v
read_verilog -sv -lib $work/fakeram7_256x256.v
read_slang --top lishui_acq --single-unit --ignore-timing --ignore-assertions $sources
proc
flatten
opt_clean
memory_map
techmap
opt_clean
write_verilog -noattr $work/lishui_acq_gates.v
YOSYS
if ! yosys -q $work/elaborate.ys > $work/elaborate.log 2>&1; then
  tail -n 20 $work/elaborate.log
  echo "RESET X FAIL: the design does not elaborate"
  exit 1
fi

if ! iverilog -g2012 -o $work/reset_x.vvp -s reset_x_tb \
    $work/lishui_acq_gates.v tests/reset_x/kit_cells.v $work/fakeram_256x128.v $work/fakeram7_256x256.v \
    tests/reset_x/reset_x_tb.sv > $work/compile.log 2>&1; then
  cat $work/compile.log
  echo "RESET X FAIL: the design does not compile in Icarus"
  exit 1
fi
vvp -n $work/reset_x.vvp > $work/run.log 2>&1
cat $work/run.log
grep -qx "RESET X PASS" $work/run.log && ! grep -q "RESET X FAIL" $work/run.log
