name,figure,value
idc,bench_pixels_per_kcycle,962
idc,bench_worst_segment_cycles,9070
idc,cell_area_um2,13478.8
idc,core_area_um2,179299
idc,die_area_um2,183713
idc,excepted_endpoints,364
idc,exceptions,20
idc,hold_slack_ns,0.004613
idc,max_delays_ns,10.952
idc,period_ns,0.952
idc,power_mw,215.657
idc,setup_slack_ns,0.038926
idc,synth_cells,83988
idc,timed_endpoints,65598
idc,wire_length_um,951908
