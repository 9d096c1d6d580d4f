name,figure,value
itacare,bench_loop_latency_cycles,16
itacare,bench_payload_kbps,5696
itacare,bench_symbol_cycles,95
itacare,cell_area_um2,344819
itacare,core_area_um2,7.73504e+06
itacare,die_area_um2,7.82793e+06
itacare,excepted_endpoints,276
itacare,exceptions,16
itacare,hold_slack_ns,0.065283
itacare,max_delays_ns,7
itacare,period_ns,7.142
itacare,power_mw,131.028
itacare,setup_slack_ns,1.07081
itacare,synth_cells,11391
itacare,timed_endpoints,21446
itacare,wire_length_um,1.36518e+06
itacare_eco,bench_loop_latency_cycles,16
itacare_eco,bench_payload_kbps,5696
itacare_eco,bench_symbol_cycles,95
itacare_eco,cell_area_um2,344819
itacare_eco,core_area_um2,7.73504e+06
itacare_eco,die_area_um2,7.82793e+06
itacare_eco,excepted_endpoints,276
itacare_eco,exceptions,16
itacare_eco,hold_slack_ns,0.064148
itacare_eco,max_delays_ns,7
itacare_eco,period_ns,7.142
itacare_eco,power_mw,131.062
itacare_eco,setup_slack_ns,0.482575
itacare_eco,synth_cells,11368
itacare_eco,timed_endpoints,21474
itacare_eco,wire_length_um,1.38495e+06
trx,bench_loop_latency_cycles,16
trx,bench_payload_kbps,5696
trx,bench_symbol_cycles,95
trx,cell_area_um2,504821
trx,core_area_um2,1.44347e+06
trx,die_area_um2,1.47785e+06
trx,excepted_endpoints,0
trx,exceptions,4
trx,hold_slack_ns,0.061235
trx,period_ns,7.142
trx,power_mw,30.4318
trx,setup_slack_ns,0.462592
trx,synth_cells,21540
trx,timed_endpoints,27068
trx,wire_length_um,1.23236e+06
