name,figure,value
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
trx,power_mw,29.8588
trx,setup_slack_ns,0.143855
trx,synth_cells,21540
trx,timed_endpoints,27068
trx,wire_length_um,1.24157e+06
