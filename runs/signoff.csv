name,figure,value
lishui_acq,bench_fold_cycles,13898
lishui_acq,cell_area_um2,14189.4
lishui_acq,core_area_um2,52516
lishui_acq,die_area_um2,54568.9
lishui_acq,excepted_endpoints,55061
lishui_acq,exceptions,43
lishui_acq,hold_slack_ns,-0.008202
lishui_acq,max_delays_ns,21.25
lishui_acq,period_ns,1
lishui_acq,power_mw,118.371
lishui_acq,setup_slack_ns,-0.091843
lishui_acq,synth_cells,87382
lishui_acq,timed_endpoints,101782
lishui_acq,wire_length_um,667931
