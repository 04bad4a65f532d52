name,figure,value
lishui_acq,bench_fold_cycles,14064
lishui_acq,cell_area_um2,13432.7
lishui_acq,core_area_um2,54489.5
lishui_acq,die_area_um2,56583.5
lishui_acq,excepted_endpoints,65126
lishui_acq,exceptions,48
lishui_acq,hold_slack_ns,0.007849
lishui_acq,max_delays_ns,21.25
lishui_acq,period_ns,1
lishui_acq,power_mw,95.9063
lishui_acq,setup_slack_ns,0.071897
lishui_acq,synth_cells,88826
lishui_acq,timed_endpoints,116388
lishui_acq,wire_length_um,609978
