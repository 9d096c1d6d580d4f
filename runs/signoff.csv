name,figure,value
itacare,bench_loop_latency_cycles,16
itacare,bench_payload_kbps,5696
itacare,bench_symbol_cycles,95
itacare,cell_area_um2,355927
itacare,core_area_um2,7.68538e+06
itacare,die_area_um2,7.77942e+06
itacare,excepted_endpoints,564
itacare,exceptions,16
itacare,hold_slack_ns,0.148813
itacare,max_delays_ns,13.25
itacare,period_ns,7.142
itacare,power_mw,100.316
itacare,setup_slack_ns,0.105706
itacare,synth_cells,11676
itacare,timed_endpoints,30936
itacare,wire_length_um,1.47868e+06
trx,bench_loop_latency_cycles,16
trx,bench_payload_kbps,5696
trx,bench_symbol_cycles,95
trx,cell_area_um2,503331
trx,core_area_um2,1.43886e+06
trx,die_area_um2,1.47316e+06
trx,excepted_endpoints,0
trx,exceptions,4
trx,hold_slack_ns,0.052821
trx,period_ns,7.142
trx,power_mw,24.2267
trx,setup_slack_ns,0.183091
trx,synth_cells,21465
trx,timed_endpoints,41082
trx,wire_length_um,1.22777e+06
