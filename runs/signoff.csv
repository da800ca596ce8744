name,figure,value
bfc_part,bench_idle_end_ns,179952
bfc_part,bench_idle_start_ns,169032
bfc_part,bench_load_end_ns,210894
bfc_part,bench_load_start_ns,183594
bfc_part,bench_ready_low_max,595
bfc_part,bench_refresh_cycles,2065
bfc_part,bench_source_backlog_max,398
bfc_part,bench_symbol_cycles,27648
bfc_part,cell_area_um2,4161.09
bfc_part,core_area_um2,17983.1
bfc_part,die_area_um2,18602.7
bfc_part,excepted_endpoints,0
bfc_part,exceptions,2
bfc_part,hold_slack_ns,0.012226
bfc_part,period_ns,0.909
bfc_part,power_mw,35.1804
bfc_part,setup_slack_ns,0.032166
bfc_part,synth_cells,24983
bfc_part,timed_endpoints,17582
bfc_part,wire_length_um,152621
bfc_top,bench_idle_end_ns,179952
bfc_top,bench_idle_start_ns,169032
bfc_top,bench_load_end_ns,210894
bfc_top,bench_load_start_ns,183594
bfc_top,bench_ready_low_max,595
bfc_top,bench_refresh_cycles,2065
bfc_top,bench_source_backlog_max,398
bfc_top,bench_symbol_cycles,27648
bfc_top,cell_area_um2,7155.05
bfc_top,core_area_um2,101521
bfc_top,die_area_um2,102936
bfc_top,excepted_endpoints,956
bfc_top,exceptions,9
bfc_top,hold_slack_ns,0.00709
bfc_top,max_delays_ns,0.909
bfc_top,period_ns,0.909
bfc_top,power_mw,168.002
bfc_top,setup_slack_ns,0.01642
bfc_top,synth_cells,34918
bfc_top,timed_endpoints,37360
bfc_top,wire_length_um,423948
bfc_top_eco,bench_idle_end_ns,179952
bfc_top_eco,bench_idle_start_ns,169032
bfc_top_eco,bench_load_end_ns,210894
bfc_top_eco,bench_load_start_ns,183594
bfc_top_eco,bench_ready_low_max,595
bfc_top_eco,bench_refresh_cycles,2065
bfc_top_eco,bench_source_backlog_max,398
bfc_top_eco,bench_symbol_cycles,27648
bfc_top_eco,cell_area_um2,7160.84
bfc_top_eco,core_area_um2,101521
bfc_top_eco,die_area_um2,102936
bfc_top_eco,excepted_endpoints,958
bfc_top_eco,exceptions,9
bfc_top_eco,hold_slack_ns,0.006805
bfc_top_eco,max_delays_ns,0.909
bfc_top_eco,period_ns,0.909
bfc_top_eco,power_mw,168.025
bfc_top_eco,setup_slack_ns,0.016096
bfc_top_eco,synth_cells,34960
bfc_top_eco,timed_endpoints,37376
bfc_top_eco,wire_length_um,426289
