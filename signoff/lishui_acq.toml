include = ["signoff/lishui_acq.limits.toml", "signoff/lishui_acq.power.toml", "signoff/lishui_acq.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/lishui_acq/synth.v"
odb = "build/lishui_acq/final.odb"
gds = "build/lishui_acq/final.gds"
