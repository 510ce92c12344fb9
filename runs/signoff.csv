name,figure,value
hic,bench_cycles,21344
hic,bench_cycles_per_sample_a,5
hic,bench_cycles_per_sample_b,8
hic,bench_rx_latency_cycles,4
hic,cell_area_um2,13080.6
hic,core_area_um2,30857.4
hic,die_area_um2,32400.1
hic,excepted_endpoints,414
hic,exceptions,38
hic,hold_slack_ns,0.002779
hic,max_delays_ns,6.6449
hic,period_ns,0.8138
hic,power_mw,100.003
hic,setup_slack_ns,0.030739
hic,synth_cells,80991
hic,timed_endpoints,72016
hic,wire_length_um,461738
hic_shadow,bench_cycles,21338
hic_shadow,bench_cycles_per_sample_a,5
hic_shadow,bench_cycles_per_sample_b,8
hic_shadow,bench_rx_latency_cycles,4
hic_shadow,cell_area_um2,12863
hic_shadow,core_area_um2,30857.4
hic_shadow,die_area_um2,32400.1
hic_shadow,excepted_endpoints,414
hic_shadow,exceptions,38
hic_shadow,hold_slack_ns,0.003869
hic_shadow,max_delays_ns,6.6449
hic_shadow,period_ns,0.8138
hic_shadow,power_mw,99.4365
hic_shadow,setup_slack_ns,0.013543
hic_shadow,synth_cells,79353
hic_shadow,timed_endpoints,67636
hic_shadow,wire_length_um,480011
