name,figure,value
rxd_tile,bench_latency_cycles,14
rxd_tile,bench_words_per_cycle,1
rxd_tile,cell_area_um2,2135.1
rxd_tile,core_area_um2,3275.25
rxd_tile,die_area_um2,3527.19
rxd_tile,excepted_endpoints,0
rxd_tile,exceptions,4
rxd_tile,hold_slack_ns,0.012898
rxd_tile,period_ns,1
rxd_tile,power_mw,5.00247
rxd_tile,setup_slack_ns,0.00953
rxd_tile,synth_cells,12174
rxd_tile,timed_endpoints,7726
rxd_tile,wire_length_um,71513.9
rxd_top,bench_latency_cycles,14
rxd_top,bench_words_per_cycle,1
rxd_top,cell_area_um2,4801.69
rxd_top,core_area_um2,93635.8
rxd_top,die_area_um2,95178.2
rxd_top,excepted_endpoints,10
rxd_top,exceptions,6
rxd_top,hold_slack_ns,0.013768
rxd_top,multicycles,3
rxd_top,period_ns,1
rxd_top,power_mw,97.5268
rxd_top,setup_slack_ns,0.020701
rxd_top,synth_cells,20078
rxd_top,timed_endpoints,34942
rxd_top,wire_length_um,778257
