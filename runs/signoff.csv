name,figure,value
alder_lane,bench_sample_cycles,163.41
alder_lane,bench_sweep_cycles,32600.4
alder_lane,cell_area_um2,423415
alder_lane,core_area_um2,772078
alder_lane,die_area_um2,794737
alder_lane,excepted_endpoints,0
alder_lane,exceptions,2
alder_lane,hold_slack_ns,0.089681
alder_lane,period_ns,12.2
alder_lane,power_mw,40.1042
alder_lane,setup_slack_ns,-0.505663
alder_lane,synth_cells,44594
alder_lane,timed_endpoints,25622
alder_lane,wire_length_um,2.04956e+06
