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
