name,figure,value
swale_doa,bench_detection_cycles,51672
swale_doa,cell_area_um2,18455.9
swale_doa,core_area_um2,35527.8
swale_doa,die_area_um2,37208.6
swale_doa,excepted_endpoints,572
swale_doa,exceptions,19
swale_doa,hold_slack_ns,0.004825
swale_doa,max_delays_ns,1.176
swale_doa,period_ns,1.176
swale_doa,power_mw,65.4009
swale_doa,setup_slack_ns,0.005965
swale_doa,synth_cells,123805
swale_doa,timed_endpoints,71438
swale_doa,wire_length_um,788827
