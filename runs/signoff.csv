name,figure,value
rseq,bench_close_to_decision_max,12
rseq,bench_cycles,14924
rseq,bench_decisions_per_kcycle,1000
rseq,bench_mbist_cycles,11146
rseq,cell_area_um2,8117.4
rseq,core_area_um2,23201.1
rseq,die_area_um2,24537.3
rseq,excepted_endpoints,0
rseq,exceptions,5
rseq,hold_slack_ns,0.009071
rseq,period_ns,1.25
rseq,power_mw,102.58
rseq,setup_slack_ns,0.02619
rseq,synth_cells,44456
rseq,timed_endpoints,75836
rseq,wire_length_um,341740
