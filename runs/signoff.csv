name,figure,value
idc,bench_pixels_per_kcycle,962
idc,bench_worst_segment_cycles,9070
idc,cell_area_um2,15986.6
idc,core_area_um2,179299
idc,die_area_um2,183713
idc,excepted_endpoints,372
idc,exceptions,20
idc,hold_slack_ns,0.009725
idc,max_delays_ns,10.952
idc,period_ns,0.952
idc,power_mw,218.483
idc,setup_slack_ns,0.020012
idc,synth_cells,84111
idc,timed_endpoints,65596
idc,wire_length_um,1.02853e+06
