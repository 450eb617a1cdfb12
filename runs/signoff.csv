name,figure,value
mdu,bench_mb_cycles,480
mdu,cell_area_um2,14003.9
mdu,core_area_um2,34423.2
mdu,die_area_um2,36142.2
mdu,excepted_endpoints,392
mdu,exceptions,8
mdu,hold_slack_ns,0.007881
mdu,max_delays_ns,11
mdu,period_ns,1
mdu,power_mw,55.0291
mdu,setup_slack_ns,0.00785
mdu,synth_cells,90620
mdu,timed_endpoints,54828
mdu,wire_length_um,507054
