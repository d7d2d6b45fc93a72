name,figure,value
msf_group,bench_cycles,3038
msf_group,bench_egress_throughput_pct,100
msf_group,bench_first_word_latency_max,35
msf_group,cell_area_um2,494687
msf_group,core_area_um2,1.49168e+06
msf_group,die_area_um2,1.51322e+06
msf_group,excepted_endpoints,0
msf_group,exceptions,5
msf_group,hold_slack_ns,0.048526
msf_group,period_ns,8
msf_group,power_mw,35.0952
msf_group,setup_slack_ns,0.565755
msf_group,synth_cells,18322
msf_group,timed_endpoints,35857
msf_group,wire_length_um,3.10676e+06
msf_top,bench_cycles,3038
msf_top,bench_egress_throughput_pct,100
msf_top,bench_first_word_latency_max,35
msf_top,cell_area_um2,561346
msf_top,core_area_um2,8.16219e+06
msf_top,die_area_um2,8.2141e+06
msf_top,excepted_endpoints,16
msf_top,exceptions,7
msf_top,hold_slack_ns,0.028063
msf_top,max_delays_ns,8
msf_top,period_ns,8
msf_top,power_mw,186.558
msf_top,setup_slack_ns,0.356312
msf_top,synth_cells,12378
msf_top,timed_endpoints,50441
msf_top,wire_length_um,2.78604e+06
msf_top_eco,bench_cycles,3038
msf_top_eco,bench_egress_throughput_pct,100
msf_top_eco,bench_first_word_latency_max,35
msf_top_eco,cell_area_um2,561972
msf_top_eco,core_area_um2,8.16219e+06
msf_top_eco,die_area_um2,8.2141e+06
msf_top_eco,excepted_endpoints,16
msf_top_eco,exceptions,7
msf_top_eco,hold_slack_ns,0.028073
msf_top_eco,max_delays_ns,8
msf_top_eco,period_ns,8
msf_top_eco,power_mw,186.56
msf_top_eco,setup_slack_ns,0.35508
msf_top_eco,synth_cells,12345
msf_top_eco,timed_endpoints,50339
msf_top_eco,wire_length_um,2.78672e+06
