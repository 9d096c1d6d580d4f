name,figure,value
itacare,bench_loop_latency_cycles,16
itacare,bench_payload_kbps,5696
itacare,bench_symbol_cycles,95
itacare,cell_area_um2,409031
itacare,core_area_um2,7.68538e+06
itacare,die_area_um2,7.77942e+06
itacare,excepted_endpoints,564
itacare,exceptions,16
itacare,hold_slack_ns,0.156702
itacare,max_delays_ns,13.25
itacare,period_ns,7.142
itacare,power_mw,99.0195
itacare,setup_slack_ns,0.237647
itacare,synth_cells,13853
itacare,timed_endpoints,34856
itacare,wire_length_um,1.48094e+06
trx,bench_loop_latency_cycles,16
trx,bench_payload_kbps,5696
trx,bench_symbol_cycles,95
trx,cell_area_um2,506564
trx,core_area_um2,1.43886e+06
trx,die_area_um2,1.47316e+06
trx,excepted_endpoints,0
trx,exceptions,4
trx,hold_slack_ns,0.074071
trx,period_ns,7.142
trx,power_mw,23.8425
trx,setup_slack_ns,0.016464
trx,synth_cells,21503
trx,timed_endpoints,41223
trx,wire_length_um,1.24504e+06
