name,figure,value
alder_cce,bench_sample_cycles,155.25
alder_cce,bench_sweep_cycles,32599.8
alder_cce,cell_area_um2,300506
alder_cce,core_area_um2,8.1476e+06
alder_cce,die_area_um2,8.26653e+06
alder_cce,excepted_endpoints,0
alder_cce,exceptions,2
alder_cce,hold_slack_ns,0.07793
alder_cce,period_ns,12.2
alder_cce,power_mw,269.599
alder_cce,setup_slack_ns,0.579532
alder_cce,synth_cells,21847
alder_cce,timed_endpoints,21488
alder_cce,wire_length_um,2.63295e+06
alder_cce-eco,bench_sample_cycles,163.41
alder_cce-eco,bench_sweep_cycles,32600.4
alder_cce-eco,cell_area_um2,300219
alder_cce-eco,core_area_um2,8.1476e+06
alder_cce-eco,die_area_um2,8.26653e+06
alder_cce-eco,excepted_endpoints,0
alder_cce-eco,exceptions,2
alder_cce-eco,hold_slack_ns,0.08518
alder_cce-eco,period_ns,12.2
alder_cce-eco,power_mw,268.081
alder_cce-eco,setup_slack_ns,0.934167
alder_cce-eco,synth_cells,21815
alder_cce-eco,timed_endpoints,21488
alder_cce-eco,wire_length_um,2.68458e+06
alder_lane,bench_sample_cycles,155.25
alder_lane,bench_sweep_cycles,32599.8
alder_lane,cell_area_um2,416428
alder_lane,core_area_um2,771072
alder_lane,die_area_um2,793710
alder_lane,excepted_endpoints,0
alder_lane,exceptions,2
alder_lane,hold_slack_ns,0.100045
alder_lane,period_ns,12.2
alder_lane,power_mw,39.0246
alder_lane,setup_slack_ns,0.130806
alder_lane,synth_cells,39430
alder_lane,timed_endpoints,25516
alder_lane,wire_length_um,1.78023e+06
