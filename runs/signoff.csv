name,figure,value
mdu,bench_mb_cycles,480
mdu,cell_area_um2,14172.5
mdu,core_area_um2,34423.2
mdu,die_area_um2,36142.2
mdu,excepted_endpoints,396
mdu,exceptions,8
mdu,hold_slack_ns,0.008497
mdu,max_delays_ns,11
mdu,period_ns,1
mdu,power_mw,54.9515
mdu,setup_slack_ns,0.009547
mdu,synth_cells,91507
mdu,timed_endpoints,55136
mdu,wire_length_um,506547
