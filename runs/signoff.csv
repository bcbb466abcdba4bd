name,figure,value
rda_ctb,bench_cycles,8728
rda_ctb,bench_latency_cycles,11
rda_ctb,bench_window_cycles,512
rda_ctb,cell_area_um2,853684
rda_ctb,core_area_um2,3.06979e+06
rda_ctb,die_area_um2,3.14748e+06
rda_ctb,excepted_endpoints,12948
rda_ctb,exceptions,10
rda_ctb,hold_slack_ns,0.040207
rda_ctb,max_delays_ns,47.14
rda_ctb,period_ns,7.14
rda_ctb,power_mw,47.2514
rda_ctb,setup_slack_ns,0.496379
rda_ctb,synth_cells,36717
rda_ctb,timed_endpoints,60336
rda_ctb,wire_length_um,2.95465e+06
rda_ctb_eco,bench_cycles,8728
rda_ctb_eco,bench_latency_cycles,11
rda_ctb_eco,bench_window_cycles,512
rda_ctb_eco,cell_area_um2,853797
rda_ctb_eco,core_area_um2,3.06979e+06
rda_ctb_eco,die_area_um2,3.14748e+06
rda_ctb_eco,excepted_endpoints,12948
rda_ctb_eco,exceptions,10
rda_ctb_eco,hold_slack_ns,0.039328
rda_ctb_eco,max_delays_ns,47.14
rda_ctb_eco,period_ns,7.14
rda_ctb_eco,power_mw,47.2511
rda_ctb_eco,setup_slack_ns,0.440395
rda_ctb_eco,synth_cells,36726
rda_ctb_eco,timed_endpoints,60336
rda_ctb_eco,wire_length_um,2.95589e+06
