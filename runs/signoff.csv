name,figure,value
itacare,bench_loop_latency_cycles,16
itacare,bench_payload_kbps,5696
itacare,bench_symbol_cycles,95
itacare,cell_area_um2,352032
itacare,core_area_um2,7.68538e+06
itacare,die_area_um2,7.77942e+06
itacare,excepted_endpoints,276
itacare,exceptions,16
itacare,hold_slack_ns,0.162045
itacare,max_delays_ns,7
itacare,period_ns,7.142
itacare,power_mw,99.2759
itacare,setup_slack_ns,0.686851
itacare,synth_cells,11578
itacare,timed_endpoints,21589
itacare,wire_length_um,1.40522e+06
trx,bench_loop_latency_cycles,16
trx,bench_payload_kbps,5696
trx,bench_symbol_cycles,95
trx,cell_area_um2,502527
trx,core_area_um2,1.43886e+06
trx,die_area_um2,1.47316e+06
trx,excepted_endpoints,0
trx,exceptions,4
trx,hold_slack_ns,0.060894
trx,period_ns,7.142
trx,power_mw,23.9622
trx,setup_slack_ns,0.379394
trx,synth_cells,20941
trx,timed_endpoints,27388
trx,wire_length_um,1.21568e+06
