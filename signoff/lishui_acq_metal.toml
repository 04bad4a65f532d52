include = ["signoff/lishui_acq.limits.toml", "signoff/lishui_acq.power.toml", "signoff/lishui_acq.common.toml"]
name = "lishui_acq-metal"
design = "build/lishui_acq_metal/design.json"
patience = 4

# The netlist that equiv compares with is the synthesis of the patched RTL.
[files]
synth = "build/lishui_acq_metal/synth.v"
odb = "build/lishui_acq_metal/final.odb"
gds = "build/lishui_acq_metal/final.gds"

# Release 1.6 changes only M1 to M4 and V1 to V3, so every layer above is named here as held.
[frozen]
start = "build/lishui_acq/final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.6 is a metal-only change of release 1.5's routed block, made from its spare cells, so the chip keeps its base layers, clock tree, outline and pins"

# The spare flops that hold RESULT_FULL take the names of their cells (Lishui-ACQ result-full ECO, section Gates).
[[crossing]]
scheme = "qualified"
from = ["spare_cell_28_core_flop_0"]
to = ["spare_cell_35_bus_flop_0"]
reason = "the result-full bit of the status set, held in a spare clk_core flop while the status request crosses and copied into a spare hclk flop on the synchronized request, like the other status bits"

# Bounds on the layout change (Lishui-ACQ result-full ECO, section Bounds)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
