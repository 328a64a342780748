name,figure,value
swale_doa,bench_detection_cycles,52946
swale_doa,cell_area_um2,19506.6
swale_doa,core_area_um2,35860.2
swale_doa,die_area_um2,37550.4
swale_doa,excepted_endpoints,572
swale_doa,exceptions,19
swale_doa,hold_slack_ns,0.005038
swale_doa,max_delays_ns,1.176
swale_doa,period_ns,1.176
swale_doa,power_mw,66.8976
swale_doa,setup_slack_ns,0.002542
swale_doa,synth_cells,131519
swale_doa,timed_endpoints,73076
swale_doa,wire_length_um,804295
