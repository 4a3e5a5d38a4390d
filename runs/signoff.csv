name,figure,value
coder_part,bench_mq_decisions_per_sample,3.529
coder_part,bench_samples_per_cycle,2.147
coder_part,bench_truncation_latency_cycles,35
coder_part,cell_area_um2,8128.73
coder_part,core_area_um2,22541.5
coder_part,die_area_um2,22871.8
coder_part,excepted_endpoints,0
coder_part,exceptions,5
coder_part,hold_slack_ns,0.008214
coder_part,period_ns,1.111
coder_part,power_mw,59.5427
coder_part,setup_slack_ns,0.017625
coder_part,synth_cells,52771
coder_part,timed_endpoints,34552
coder_part,wire_length_um,375273
matane_lane,bench_mq_decisions_per_sample,3.529
matane_lane,bench_samples_per_cycle,2.147
matane_lane,bench_truncation_latency_cycles,35
matane_lane,cell_area_um2,4721.72
matane_lane,core_area_um2,131266
matane_lane,die_area_um2,132052
matane_lane,excepted_endpoints,2988
matane_lane,exceptions,23
matane_lane,hold_slack_ns,0.003386
matane_lane,max_delays_ns,1.111
matane_lane,period_ns,1.111
matane_lane,power_mw,276.001
matane_lane,setup_slack_ns,0.02607
matane_lane,synth_cells,22112
matane_lane,timed_endpoints,29431
matane_lane,wire_length_um,332416
rate_part,bench_mq_decisions_per_sample,3.529
rate_part,bench_samples_per_cycle,2.147
rate_part,bench_truncation_latency_cycles,35
rate_part,cell_area_um2,3604.31
rate_part,core_area_um2,9701.97
rate_part,die_area_um2,10104.1
rate_part,excepted_endpoints,0
rate_part,exceptions,5
rate_part,hold_slack_ns,0.005208
rate_part,period_ns,1.111
rate_part,power_mw,17.2443
rate_part,setup_slack_ns,0.005209
rate_part,synth_cells,24499
rate_part,timed_endpoints,14545
rate_part,wire_length_um,189586
