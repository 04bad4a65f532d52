name,figure,value
lishui_acq,bench_fold_cycles,13898
lishui_acq,cell_area_um2,14209.1
lishui_acq,core_area_um2,52751.1
lishui_acq,die_area_um2,54809.6
lishui_acq,excepted_endpoints,55157
lishui_acq,exceptions,43
lishui_acq,hold_slack_ns,-0.046814
lishui_acq,max_delays_ns,21.25
lishui_acq,period_ns,1
lishui_acq,power_mw,118.151
lishui_acq,setup_slack_ns,-0.054592
lishui_acq,synth_cells,88921
lishui_acq,timed_endpoints,101953
lishui_acq,wire_length_um,663076
