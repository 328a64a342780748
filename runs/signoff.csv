name,figure,value
swale_doa,bench_detection_cycles,51738
swale_doa,cell_area_um2,19043.4
swale_doa,core_area_um2,35860.2
swale_doa,die_area_um2,37550.4
swale_doa,excepted_endpoints,572
swale_doa,exceptions,19
swale_doa,hold_slack_ns,0.002766
swale_doa,max_delays_ns,1.176
swale_doa,period_ns,1.176
swale_doa,power_mw,65.4522
swale_doa,setup_slack_ns,0.009685
swale_doa,synth_cells,128788
swale_doa,timed_endpoints,72026
swale_doa,wire_length_um,792369
