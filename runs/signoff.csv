name,figure,value
mdu,bench_mb_cycles,2992
mdu,bench_mbist_cycles,5127
mdu,bench_mbist_end_ns,301331
mdu,bench_mbist_start_ns,263351
mdu,bench_pred_latency,4
mdu,cell_area_um2,922524
mdu,core_area_um2,2.33949e+06
mdu,die_area_um2,2.42537e+06
mdu,excepted_endpoints,4098
mdu,exceptions,20
mdu,hold_slack_ns,0.055574
mdu,max_delays_ns,57.407
mdu,multicycles,1
mdu,period_ns,7.407
mdu,power_mw,73.3961
mdu,setup_slack_ns,1.35387
mdu,synth_cells,37742
mdu,timed_endpoints,54297
mdu,wire_length_um,3.92819e+06
mdu_162,bench_mb_cycles,2992
mdu_162,bench_mbist_cycles,5127
mdu_162,bench_mbist_end_ns,301331
mdu_162,bench_mbist_start_ns,263351
mdu_162,bench_pred_latency,4
mdu_162,cell_area_um2,922524
mdu_162,core_area_um2,2.33949e+06
mdu_162,die_area_um2,2.42537e+06
mdu_162,excepted_endpoints,4098
mdu_162,exceptions,20
mdu_162,hold_slack_ns,0.055574
mdu_162,max_delays_ns,56.173
mdu_162,multicycles,1
mdu_162,period_ns,6.173
mdu_162,power_mw,87.9067
mdu_162,setup_slack_ns,0.119871
mdu_162,synth_cells,37742
mdu_162,timed_endpoints,54297
mdu_162,wire_length_um,3.92819e+06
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
