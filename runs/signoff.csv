name,figure,value
hic,bench_cycles,21338
hic,bench_cycles_per_sample_a,5
hic,bench_cycles_per_sample_b,8
hic,bench_rx_latency_cycles,4
hic,cell_area_um2,12889.9
hic,core_area_um2,30857.4
hic,die_area_um2,32400.1
hic,excepted_endpoints,414
hic,exceptions,38
hic,hold_slack_ns,0.003184
hic,max_delays_ns,6.6449
hic,period_ns,0.8138
hic,power_mw,99.588
hic,setup_slack_ns,0.010185
hic,synth_cells,79525
hic,timed_endpoints,67630
hic,wire_length_um,481347
