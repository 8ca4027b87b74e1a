name,figure,value
dfe_tile,bench_idle_from_ns,144
dfe_tile,bench_idle_to_ns,506
dfe_tile,bench_latency_cycles,13
dfe_tile,bench_throughput_permille,1000
dfe_tile,bench_workload_from_ns,103
dfe_tile,bench_workload_to_ns,1357
dfe_tile,cell_area_um2,10773.9
dfe_tile,core_area_um2,17457
dfe_tile,die_area_um2,17860
dfe_tile,excepted_endpoints,0
dfe_tile,exceptions,1
dfe_tile,hold_slack_ns,0.003243
dfe_tile,period_ns,0.9035
dfe_tile,power_mw,44.5984
dfe_tile,setup_slack_ns,0.014037
dfe_tile,synth_cells,67359
dfe_tile,timed_endpoints,51614
dfe_tile,wire_length_um,600707
dfe_top,bench_idle_from_ns,144
dfe_top,bench_idle_to_ns,506
dfe_top,bench_latency_cycles,13
dfe_top,bench_throughput_permille,1000
dfe_top,bench_workload_from_ns,103
dfe_top,bench_workload_to_ns,1357
dfe_top,cell_area_um2,6169.03
dfe_top,core_area_um2,181660
dfe_top,die_area_um2,181667
dfe_top,excepted_endpoints,6956
dfe_top,exceptions,18
dfe_top,hold_slack_ns,0.002225
dfe_top,max_delays_ns,1.5035
dfe_top,period_ns,0.9035
dfe_top,power_mw,413.689
dfe_top,setup_slack_ns,0.067977
dfe_top,synth_cells,25864
dfe_top,timed_endpoints,51318
dfe_top,wire_length_um,269838
