# Synthesis settings for OpenROAD-flow-scripts, asap7

export DESIGN_NAME = lishui_acq
export DESIGN_NICKNAME = lishui_acq
export PLATFORM = asap7

# sources
REPOSITORY := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
CORR_COLUMNS ?= 12
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(REPOSITORY)/rtl/acq_pkg.sv \
	$(filter-out %/acq_pkg.sv, $(sort $(wildcard $(REPOSITORY)/rtl/*.sv)))
export VERILOG_TOP_PARAMS = CORR_COLUMNS $(CORR_COLUMNS)
export SDC_FILE = $(REPOSITORY)/constraints/func.sdc
# The platform's ABC script does not map against this period: 800 ps gave exactly the netlist of 900 ps.
export ABC_CLOCK_PERIOD_IN_PS = 900

# libraries: the first Vt gives the flops, ties and taps
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# macros have a typical view only, read for every corner
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# mapping
export SYNTH_HIERARCHICAL = 0
# Registers keep their RTL names (the hook's comments say why).
export SYNTH_CANONICALIZE_TCL = $(REPOSITORY)/flow/synth_canonicalize.tcl
# State machines keep their encoding. Recoding left binary copies of the state that the RTL comparison could not pair.
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
# Mapping takes the platform's area script. On release 1.7's RTL it placed 304 um2 less cell area than the speed
# script, with clk_core WNS at SS +102.6 ps against +55.6 ps after placement repair, which took more SLVT cells
# for it (19.7% against 7.3% of cells, limit 32%).
export ABC_AREA = 1
