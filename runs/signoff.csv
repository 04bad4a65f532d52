name,figure,value
lishui_acq,bench_fold_cycles,14064
lishui_acq,cell_area_um2,13701.5
lishui_acq,core_area_um2,55210.8
lishui_acq,die_area_um2,57316
lishui_acq,excepted_endpoints,62239
lishui_acq,exceptions,47
lishui_acq,hold_slack_ns,0.00503
lishui_acq,max_delays_ns,21.25
lishui_acq,period_ns,1
lishui_acq,power_mw,115.423
lishui_acq,setup_slack_ns,0.037496
lishui_acq,synth_cells,89695
lishui_acq,timed_endpoints,112939
lishui_acq,wire_length_um,667964
lishui_acq-eco,bench_fold_cycles,14064
lishui_acq-eco,cell_area_um2,13742.8
lishui_acq-eco,core_area_um2,55210.8
lishui_acq-eco,die_area_um2,57316
lishui_acq-eco,excepted_endpoints,62311
lishui_acq-eco,exceptions,47
lishui_acq-eco,hold_slack_ns,0.00546
lishui_acq-eco,max_delays_ns,21.25
lishui_acq-eco,period_ns,1
lishui_acq-eco,power_mw,115.458
lishui_acq-eco,setup_slack_ns,0.036313
lishui_acq-eco,synth_cells,89433
lishui_acq-eco,timed_endpoints,113051
lishui_acq-eco,wire_length_um,673459
