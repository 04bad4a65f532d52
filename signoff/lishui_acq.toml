include = ["signoff/lishui_acq.limits.toml", "signoff/lishui_acq.power.toml", "signoff/lishui_acq.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/lishui_acq/synth.v"
odb = "build/lishui_acq/final.odb"
gds = "build/lishui_acq/final.gds"

# power and area targets of release 1.7
[[goal]]
figure = "power_mw"
max = 104.0

[[goal]]
figure = "die_area_um2"
max = 55000
