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
