name,figure,value
mte,bench_check_rate_pct,100
mte,bench_fail_latency_cycles,8
mte,cell_area_um2,9775.66
mte,core_area_um2,60214.5
mte,die_area_um2,62412.4
mte,excepted_endpoints,24580
mte,exceptions,18
mte,hold_slack_ns,-0.021639
mte,max_delays_ns,18.545
mte,period_ns,0.909
mte,power_mw,122.914
mte,setup_slack_ns,-0.062515
mte,synth_cells,47331
mte,timed_endpoints,57754
mte,wire_length_um,958760
mte_pc,bench_check_rate_pct,100
mte_pc,bench_fail_latency_cycles,8
mte_pc,cell_area_um2,3297.91
mte_pc,core_area_um2,4779.56
mte_pc,die_area_um2,5089.12
mte_pc,excepted_endpoints,0
mte_pc,exceptions,4
mte_pc,hold_slack_ns,0.009826
mte_pc,period_ns,0.909
mte_pc,power_mw,1.76019
mte_pc,setup_slack_ns,0.017323
mte_pc,synth_cells,13640
mte_pc,timed_endpoints,25017
mte_pc,wire_length_um,133458
