name,figure,value
lishui_acq,bench_fold_cycles,14064
lishui_acq,cell_area_um2,13771.2
lishui_acq,core_area_um2,55210.8
lishui_acq,die_area_um2,57316
lishui_acq,excepted_endpoints,62591
lishui_acq,exceptions,47
lishui_acq,hold_slack_ns,0.007742
lishui_acq,max_delays_ns,21.25
lishui_acq,period_ns,1
lishui_acq,power_mw,115.62
lishui_acq,setup_slack_ns,0.043175
lishui_acq,synth_cells,89384
lishui_acq,timed_endpoints,113363
lishui_acq,wire_length_um,647904
lishui_acq-metal,bench_fold_cycles,14064
lishui_acq-metal,cell_area_um2,13771.2
lishui_acq-metal,core_area_um2,55210.8
lishui_acq-metal,die_area_um2,57316
lishui_acq-metal,excepted_endpoints,62596
lishui_acq-metal,exceptions,47
lishui_acq-metal,hold_slack_ns,0.007734
lishui_acq-metal,max_delays_ns,21.25
lishui_acq-metal,period_ns,1
lishui_acq-metal,power_mw,115.621
lishui_acq-metal,setup_slack_ns,0.043265
lishui_acq-metal,synth_cells,89379
lishui_acq-metal,timed_endpoints,113369
lishui_acq-metal,wire_length_um,648383
