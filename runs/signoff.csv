name,figure,value
checker_array,bench_checker_ipc_pct,100
checker_array,bench_cycles,7370
checker_array,bench_link_rate_pct,100
checker_array,bench_rollback_latency_cycles,5
checker_array,cell_area_um2,3118.3
checker_array,core_area_um2,228608
checker_array,die_area_um2,230708
checker_array,excepted_endpoints,12
checker_array,exceptions,6
checker_array,hold_slack_ns,0.010931
checker_array,max_delays_ns,0.851
checker_array,period_ns,0.851
checker_array,power_mw,349.118
checker_array,setup_slack_ns,0.004017
checker_array,synth_cells,10899
checker_array,timed_endpoints,18704
checker_array,wire_length_um,605148
checker_array_revb,bench_checker_ipc_pct,100
checker_array_revb,bench_cycles,7370
checker_array_revb,bench_link_rate_pct,100
checker_array_revb,bench_rollback_latency_cycles,5
checker_array_revb,cell_area_um2,3118.3
checker_array_revb,core_area_um2,228608
checker_array_revb,die_area_um2,230708
checker_array_revb,excepted_endpoints,12
checker_array_revb,exceptions,6
checker_array_revb,hold_slack_ns,0.010959
checker_array_revb,max_delays_ns,0.851
checker_array_revb,period_ns,0.851
checker_array_revb,power_mw,349.119
checker_array_revb,setup_slack_ns,0.003995
checker_array_revb,synth_cells,10909
checker_array_revb,timed_endpoints,18706
checker_array_revb,wire_length_um,605561
checker_tile,bench_checker_ipc_pct,100
checker_tile,bench_cycles,7370
checker_tile,bench_link_rate_pct,100
checker_tile,bench_rollback_latency_cycles,5
checker_tile,cell_area_um2,13021.3
checker_tile,core_area_um2,39328
checker_tile,die_area_um2,39757.6
checker_tile,excepted_endpoints,0
checker_tile,exceptions,2
checker_tile,hold_slack_ns,0.008334
checker_tile,period_ns,0.851
checker_tile,power_mw,64.0088
checker_tile,setup_slack_ns,0.015792
checker_tile,synth_cells,77151
checker_tile,timed_endpoints,66352
checker_tile,wire_length_um,653240
shared_icache,bench_checker_ipc_pct,100
shared_icache,bench_cycles,7370
shared_icache,bench_link_rate_pct,100
shared_icache,bench_rollback_latency_cycles,5
shared_icache,cell_area_um2,1134.28
shared_icache,core_area_um2,20775.4
shared_icache,die_area_um2,21115.6
shared_icache,excepted_endpoints,0
shared_icache,exceptions,2
shared_icache,hold_slack_ns,0.011544
shared_icache,period_ns,0.851
shared_icache,power_mw,84.1965
shared_icache,setup_slack_ns,0.088387
shared_icache,synth_cells,5478
shared_icache,timed_endpoints,8920
shared_icache,wire_length_um,222619
