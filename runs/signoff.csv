name,figure,value
mdu,bench_mb_cycles,480
mdu,cell_area_um2,14139.3
mdu,core_area_um2,34423.2
mdu,die_area_um2,36142.2
mdu,excepted_endpoints,392
mdu,exceptions,8
mdu,hold_slack_ns,0.006303
mdu,max_delays_ns,11
mdu,period_ns,1
mdu,power_mw,54.9351
mdu,setup_slack_ns,0.009485
mdu,synth_cells,91133
mdu,timed_endpoints,55124
mdu,wire_length_um,509089
