name,figure,value
mdu,bench_mb_cycles,480
mdu,cell_area_um2,14071.1
mdu,core_area_um2,34423.2
mdu,die_area_um2,36142.2
mdu,excepted_endpoints,392
mdu,exceptions,8
mdu,hold_slack_ns,0.00815
mdu,max_delays_ns,11
mdu,period_ns,1
mdu,power_mw,82.5454
mdu,setup_slack_ns,0.005799
mdu,synth_cells,91277
mdu,timed_endpoints,54822
mdu,wire_length_um,507321
mdu_qpstep,bench_mb_cycles,480
mdu_qpstep,cell_area_um2,14081.5
mdu_qpstep,core_area_um2,34423.2
mdu_qpstep,die_area_um2,36142.2
mdu_qpstep,excepted_endpoints,392
mdu_qpstep,exceptions,8
mdu_qpstep,hold_slack_ns,0.008153
mdu_qpstep,max_delays_ns,11
mdu_qpstep,period_ns,1
mdu_qpstep,power_mw,82.5543
mdu_qpstep,setup_slack_ns,0.002525
mdu_qpstep,synth_cells,89703
mdu_qpstep,timed_endpoints,54822
mdu_qpstep,wire_length_um,508992
