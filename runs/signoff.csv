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
mdu_eco,bench_mb_cycles,2992
mdu_eco,bench_pred_latency,4
mdu_eco,cell_area_um2,820464
mdu_eco,core_area_um2,2.33949e+06
mdu_eco,die_area_um2,2.42537e+06
mdu_eco,excepted_endpoints,3285
mdu_eco,exceptions,20
mdu_eco,hold_slack_ns,0.076648
mdu_eco,max_delays_ns,57.407
mdu_eco,multicycles,1
mdu_eco,period_ns,7.407
mdu_eco,power_mw,74.2031
mdu_eco,setup_slack_ns,0.755892
mdu_eco,synth_cells,33646
mdu_eco,timed_endpoints,49207
mdu_eco,wire_length_um,3.45466e+06
