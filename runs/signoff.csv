name,figure,value
mdu,bench_mb_cycles,2992
mdu,bench_pred_latency,4
mdu,cell_area_um2,858574
mdu,core_area_um2,2.35727e+06
mdu,die_area_um2,2.44287e+06
mdu,excepted_endpoints,3138
mdu,exceptions,16
mdu,hold_slack_ns,0.065924
mdu,max_delays_ns,57.407
mdu,period_ns,7.407
mdu,power_mw,105.645
mdu,setup_slack_ns,0.577609
mdu,synth_cells,37103
mdu,timed_endpoints,32563
mdu,wire_length_um,2.80614e+06
