name,figure,value
umq_filter,bench_exact_cycles_per_op,2
umq_filter,bench_exact_latency_cycles,5
umq_filter,bench_wildcard_latency_cycles,70
umq_filter,cell_area_um2,4303.86
umq_filter,core_area_um2,29643.1
umq_filter,die_area_um2,31190.7
umq_filter,excepted_endpoints,372
umq_filter,exceptions,16
umq_filter,hold_slack_ns,0.00769
umq_filter,max_delays_ns,12.943
umq_filter,period_ns,0.943
umq_filter,power_mw,53.5281
umq_filter,setup_slack_ns,0.088232
umq_filter,synth_cells,21207
umq_filter,timed_endpoints,23266
umq_filter,wire_length_um,327878
umq_filter-narrow,bench_exact_cycles_per_op,2
umq_filter-narrow,bench_exact_latency_cycles,5
umq_filter-narrow,bench_wildcard_latency_cycles,70
umq_filter-narrow,cell_area_um2,4370.92
umq_filter-narrow,core_area_um2,28158.8
umq_filter-narrow,die_area_um2,29659.2
umq_filter-narrow,excepted_endpoints,372
umq_filter-narrow,exceptions,16
umq_filter-narrow,hold_slack_ns,0.008398
umq_filter-narrow,max_delays_ns,12.943
umq_filter-narrow,period_ns,0.943
umq_filter-narrow,power_mw,53.5585
umq_filter-narrow,setup_slack_ns,0.071045
umq_filter-narrow,synth_cells,21207
umq_filter-narrow,timed_endpoints,23266
umq_filter-narrow,wire_length_um,332464
umq_filter-narrow-revb,bench_exact_cycles_per_op,2
umq_filter-narrow-revb,bench_exact_latency_cycles,5
umq_filter-narrow-revb,bench_wildcard_latency_cycles,70
umq_filter-narrow-revb,cell_area_um2,4408.26
umq_filter-narrow-revb,core_area_um2,28158.8
umq_filter-narrow-revb,die_area_um2,29659.2
umq_filter-narrow-revb,excepted_endpoints,436
umq_filter-narrow-revb,exceptions,16
umq_filter-narrow-revb,hold_slack_ns,0.007036
umq_filter-narrow-revb,max_delays_ns,12.943
umq_filter-narrow-revb,period_ns,0.943
umq_filter-narrow-revb,power_mw,53.6287
umq_filter-narrow-revb,setup_slack_ns,0.050678
umq_filter-narrow-revb,synth_cells,21498
umq_filter-narrow-revb,timed_endpoints,23466
umq_filter-narrow-revb,wire_length_um,335821
umq_filter-revb,bench_exact_cycles_per_op,2
umq_filter-revb,bench_exact_latency_cycles,5
umq_filter-revb,bench_wildcard_latency_cycles,70
umq_filter-revb,cell_area_um2,4349.71
umq_filter-revb,core_area_um2,29643.1
umq_filter-revb,die_area_um2,31190.7
umq_filter-revb,excepted_endpoints,436
umq_filter-revb,exceptions,16
umq_filter-revb,hold_slack_ns,0.006337
umq_filter-revb,max_delays_ns,12.943
umq_filter-revb,period_ns,0.943
umq_filter-revb,power_mw,53.6158
umq_filter-revb,setup_slack_ns,0.025927
umq_filter-revb,synth_cells,21498
umq_filter-revb,timed_endpoints,23466
umq_filter-revb,wire_length_um,331959
umq_filter_fast,bench_exact_cycles_per_op,2
umq_filter_fast,bench_exact_latency_cycles,5
umq_filter_fast,bench_wildcard_latency_cycles,70
umq_filter_fast,cell_area_um2,4089.3
umq_filter_fast,core_area_um2,29643.1
umq_filter_fast,die_area_um2,31190.7
umq_filter_fast,excepted_endpoints,372
umq_filter_fast,exceptions,16
umq_filter_fast,hold_slack_ns,0.012096
umq_filter_fast,max_delays_ns,13.776
umq_filter_fast,period_ns,0.833
umq_filter_fast,power_mw,60.4864
umq_filter_fast,setup_slack_ns,0.033375
umq_filter_fast,synth_cells,21396
umq_filter_fast,timed_endpoints,23266
umq_filter_fast,wire_length_um,318325
umq_filter_fast-revb,bench_exact_cycles_per_op,2
umq_filter_fast-revb,bench_exact_latency_cycles,5
umq_filter_fast-revb,bench_wildcard_latency_cycles,70
umq_filter_fast-revb,cell_area_um2,4134.28
umq_filter_fast-revb,core_area_um2,29643.1
umq_filter_fast-revb,die_area_um2,31190.7
umq_filter_fast-revb,excepted_endpoints,436
umq_filter_fast-revb,exceptions,16
umq_filter_fast-revb,hold_slack_ns,0.003883
umq_filter_fast-revb,max_delays_ns,13.776
umq_filter_fast-revb,period_ns,0.833
umq_filter_fast-revb,power_mw,60.5918
umq_filter_fast-revb,setup_slack_ns,0.021458
umq_filter_fast-revb,synth_cells,21416
umq_filter_fast-revb,timed_endpoints,23466
umq_filter_fast-revb,wire_length_um,323566
umq_filter_single_log,bench_exact_cycles_per_op,2
umq_filter_single_log,bench_exact_latency_cycles,5
umq_filter_single_log,bench_wildcard_latency_cycles,70
umq_filter_single_log,cell_area_um2,4236.39
umq_filter_single_log,core_area_um2,29643.1
umq_filter_single_log,die_area_um2,31190.7
umq_filter_single_log,excepted_endpoints,372
umq_filter_single_log,exceptions,16
umq_filter_single_log,hold_slack_ns,0.007136
umq_filter_single_log,max_delays_ns,12.943
umq_filter_single_log,period_ns,0.943
umq_filter_single_log,power_mw,50.8192
umq_filter_single_log,setup_slack_ns,0.057078
umq_filter_single_log,synth_cells,21816
umq_filter_single_log,timed_endpoints,23826
umq_filter_single_log,wire_length_um,316443
umq_filter_single_log-revb,bench_exact_cycles_per_op,2
umq_filter_single_log-revb,bench_exact_latency_cycles,5
umq_filter_single_log-revb,bench_wildcard_latency_cycles,70
umq_filter_single_log-revb,cell_area_um2,4282.74
umq_filter_single_log-revb,core_area_um2,29643.1
umq_filter_single_log-revb,die_area_um2,31190.7
umq_filter_single_log-revb,excepted_endpoints,436
umq_filter_single_log-revb,exceptions,16
umq_filter_single_log-revb,hold_slack_ns,0.004623
umq_filter_single_log-revb,max_delays_ns,12.943
umq_filter_single_log-revb,period_ns,0.943
umq_filter_single_log-revb,power_mw,50.9168
umq_filter_single_log-revb,setup_slack_ns,0.032852
umq_filter_single_log-revb,synth_cells,21864
umq_filter_single_log-revb,timed_endpoints,24026
umq_filter_single_log-revb,wire_length_um,321911
umq_filter_tall,bench_exact_cycles_per_op,2
umq_filter_tall,bench_exact_latency_cycles,5
umq_filter_tall,bench_wildcard_latency_cycles,70
umq_filter_tall,cell_area_um2,4256.85
umq_filter_tall,core_area_um2,29625.5
umq_filter_tall,die_area_um2,31172.4
umq_filter_tall,excepted_endpoints,372
umq_filter_tall,exceptions,16
umq_filter_tall,hold_slack_ns,0.008606
umq_filter_tall,max_delays_ns,12.943
umq_filter_tall,period_ns,0.943
umq_filter_tall,power_mw,53.7466
umq_filter_tall,setup_slack_ns,0.120518
umq_filter_tall,synth_cells,21207
umq_filter_tall,timed_endpoints,23266
umq_filter_tall,wire_length_um,335994
umq_filter_tall-revb,bench_exact_cycles_per_op,2
umq_filter_tall-revb,bench_exact_latency_cycles,5
umq_filter_tall-revb,bench_wildcard_latency_cycles,70
umq_filter_tall-revb,cell_area_um2,4301.65
umq_filter_tall-revb,core_area_um2,29625.5
umq_filter_tall-revb,die_area_um2,31172.4
umq_filter_tall-revb,excepted_endpoints,436
umq_filter_tall-revb,exceptions,16
umq_filter_tall-revb,hold_slack_ns,0.007846
umq_filter_tall-revb,max_delays_ns,12.943
umq_filter_tall-revb,period_ns,0.943
umq_filter_tall-revb,power_mw,53.8407
umq_filter_tall-revb,setup_slack_ns,0.044932
umq_filter_tall-revb,synth_cells,21498
umq_filter_tall-revb,timed_endpoints,23466
umq_filter_tall-revb,wire_length_um,341827
