name,figure,value
lishui_acq,bench_fold_cycles,14064
lishui_acq,cell_area_um2,13617.1
lishui_acq,core_area_um2,55050.3
lishui_acq,die_area_um2,57151.7
lishui_acq,excepted_endpoints,61727
lishui_acq,exceptions,47
lishui_acq,hold_slack_ns,0.007409
lishui_acq,max_delays_ns,21.25
lishui_acq,period_ns,1
lishui_acq,power_mw,115.471
lishui_acq,setup_slack_ns,0.052832
lishui_acq,synth_cells,89070
lishui_acq,timed_endpoints,111953
lishui_acq,wire_length_um,682399
