name,figure,value
mdu,bench_mb_cycles,2992
mdu,bench_pred_latency,4
mdu,cell_area_um2,854715
mdu,core_area_um2,2.33949e+06
mdu,die_area_um2,2.42537e+06
mdu,excepted_endpoints,3138
mdu,exceptions,16
mdu,hold_slack_ns,0.08889
mdu,max_delays_ns,57.407
mdu,period_ns,7.407
mdu,power_mw,101.438
mdu,setup_slack_ns,0.576495
mdu,synth_cells,37103
mdu,timed_endpoints,32563
mdu,wire_length_um,3.26917e+06
