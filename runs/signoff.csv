name,figure,value
rseq,bench_close_to_decision_max,12
rseq,bench_cycles,14924
rseq,bench_decisions_per_kcycle,1000
rseq,bench_mbist_cycles,11146
rseq,cell_area_um2,8076.27
rseq,core_area_um2,23132
rseq,die_area_um2,24466.4
rseq,excepted_endpoints,0
rseq,exceptions,5
rseq,hold_slack_ns,0.009003
rseq,period_ns,1.25
rseq,power_mw,102.628
rseq,setup_slack_ns,0.041375
rseq,synth_cells,44145
rseq,timed_endpoints,75836
rseq,wire_length_um,345101
