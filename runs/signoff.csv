name,figure,value
mdu,bench_mb_cycles,2992
mdu,bench_pred_latency,4
mdu,cell_area_um2,820464
mdu,core_area_um2,2.33949e+06
mdu,die_area_um2,2.42537e+06
mdu,excepted_endpoints,3284
mdu,exceptions,20
mdu,hold_slack_ns,0.076648
mdu,max_delays_ns,57.407
mdu,multicycles,1
mdu,period_ns,7.407
mdu,power_mw,74.202
mdu,setup_slack_ns,0.754253
mdu,synth_cells,33668
mdu,timed_endpoints,49205
mdu,wire_length_um,3.4509e+06
