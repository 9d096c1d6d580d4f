name,figure,value
itacare,bench_loop_latency_cycles,16
itacare,bench_payload_kbps,5696
itacare,bench_symbol_cycles,95
itacare,cell_area_um2,333077
itacare,core_area_um2,7.83484e+06
itacare,die_area_um2,7.92541e+06
itacare,excepted_endpoints,276
itacare,exceptions,16
itacare,hold_slack_ns,0.11226
itacare,max_delays_ns,7
itacare,period_ns,7.142
itacare,power_mw,127.83
itacare,setup_slack_ns,1.08279
itacare,synth_cells,10936
itacare,timed_endpoints,21005
itacare,wire_length_um,1.23606e+06
trx,bench_loop_latency_cycles,16
trx,bench_payload_kbps,5696
trx,bench_symbol_cycles,95
trx,cell_area_um2,500900
trx,core_area_um2,1.45898e+06
trx,die_area_um2,1.49356e+06
trx,excepted_endpoints,0
trx,exceptions,4
trx,hold_slack_ns,0.065653
trx,period_ns,7.142
trx,power_mw,29.8384
trx,setup_slack_ns,0.143855
trx,synth_cells,21540
trx,timed_endpoints,27068
trx,wire_length_um,1.24157e+06
