include = ["signoff/lishui_acq.limits.toml", "signoff/lishui_acq.power.toml", "signoff/lishui_acq.common.toml"]
name = "lishui_acq-eco"
design = "build/lishui_acq_eco/design.json"
patience = 4

# The netlist that equiv compares with is the synthesis of the patched RTL.
[files]
synth = "build/lishui_acq_eco/synth.v"
odb = "build/lishui_acq_eco/final.odb"
gds = "build/lishui_acq_eco/final.gds"

[frozen]
start = "build/lishui_acq/final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the antenna enable is a change on the routed database of release 1.3, and the chip has planned around that block's outline and pins"

# Bounds on the layout change, derived in the ECO's note (Lishui-ACQ antenna enable ECO, section Bounds on the change)
[[goal]]
figure = "cells_added"
max = 650

[[goal]]
figure = "cells_moved"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 1200
