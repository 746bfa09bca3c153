name,figure,value
rseq,bench_close_to_decision_max,12
rseq,bench_cycles,13603
rseq,bench_decisions_per_kcycle,1000
rseq,bench_mbist_cycles,11146
rseq,cell_area_um2,8218.53
rseq,core_area_um2,22993.9
rseq,die_area_um2,24324.6
rseq,excepted_endpoints,0
rseq,exceptions,5
rseq,hold_slack_ns,0.002521
rseq,period_ns,1.25
rseq,power_mw,101.257
rseq,setup_slack_ns,0.027352
rseq,synth_cells,42900
rseq,timed_endpoints,75248
rseq,wire_length_um,329681
