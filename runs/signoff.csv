name,figure,value
rxd_tile,bench_latency_cycles,14
rxd_tile,bench_words_per_cycle,1
rxd_tile,cell_area_um2,2083.48
rxd_tile,core_area_um2,3275.25
rxd_tile,die_area_um2,3527.19
rxd_tile,excepted_endpoints,0
rxd_tile,exceptions,4
rxd_tile,hold_slack_ns,0.012993
rxd_tile,period_ns,1
rxd_tile,power_mw,5.79915
rxd_tile,setup_slack_ns,0.034438
rxd_tile,synth_cells,12101
rxd_tile,timed_endpoints,7688
rxd_tile,wire_length_um,68218.7
