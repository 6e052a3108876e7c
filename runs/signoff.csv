name,figure,value
clpc,bench_search_cycles,13586
clpc,bench_update_cycles,39689
clpc,cell_area_um2,493336
clpc,core_area_um2,8.23773e+06
clpc,die_area_um2,8.36031e+06
clpc,excepted_endpoints,260
clpc,exceptions,17
clpc,hold_slack_ns,0.056839
clpc,max_delays_ns,12.207
clpc,period_ns,12.207
clpc,power_mw,95.4997
clpc,setup_slack_ns,0.599186
clpc,synth_cells,37095
clpc,timed_endpoints,44892
clpc,wire_length_um,2.02518e+06
clpc_compact,bench_search_cycles,13586
clpc_compact,bench_update_cycles,39689
clpc_compact,cell_area_um2,497047
clpc_compact,core_area_um2,6.19908e+06
clpc_compact,die_area_um2,6.30549e+06
clpc_compact,excepted_endpoints,258
clpc_compact,exceptions,17
clpc_compact,hold_slack_ns,0.081338
clpc_compact,max_delays_ns,12.207
clpc_compact,period_ns,12.207
clpc_compact,power_mw,96.7556
clpc_compact,setup_slack_ns,0.599303
clpc_compact,synth_cells,37444
clpc_compact,timed_endpoints,45167
clpc_compact,wire_length_um,1.93144e+06
clpc_fast,bench_search_cycles,13588
clpc_fast,bench_update_cycles,59827
clpc_fast,cell_area_um2,571715
clpc_fast,core_area_um2,6.19908e+06
clpc_fast,die_area_um2,6.30549e+06
clpc_fast,excepted_endpoints,256
clpc_fast,exceptions,17
clpc_fast,hold_slack_ns,0.066645
clpc_fast,max_delays_ns,8.138
clpc_fast,period_ns,8.138
clpc_fast,power_mw,89.2579
clpc_fast,setup_slack_ns,0.653007
clpc_fast,synth_cells,46674
clpc_fast,timed_endpoints,46690
clpc_fast,wire_length_um,2.032e+06
clpc_low_power,bench_search_cycles,13586
clpc_low_power,bench_update_cycles,39689
clpc_low_power,cell_area_um2,493525
clpc_low_power,core_area_um2,6.19908e+06
clpc_low_power,die_area_um2,6.30549e+06
clpc_low_power,excepted_endpoints,256
clpc_low_power,exceptions,17
clpc_low_power,hold_slack_ns,0.096474
clpc_low_power,max_delays_ns,12.207
clpc_low_power,period_ns,12.207
clpc_low_power,power_mw,78.3686
clpc_low_power,setup_slack_ns,0.688555
clpc_low_power,synth_cells,35973
clpc_low_power,timed_endpoints,45178
clpc_low_power,wire_length_um,1.8824e+06
clpc_new_result,bench_search_cycles,13586
clpc_new_result,bench_update_cycles,39689
clpc_new_result,cell_area_um2,497047
clpc_new_result,core_area_um2,6.19908e+06
clpc_new_result,die_area_um2,6.30549e+06
clpc_new_result,excepted_endpoints,258
clpc_new_result,exceptions,17
clpc_new_result,hold_slack_ns,0.081325
clpc_new_result,max_delays_ns,12.207
clpc_new_result,period_ns,12.207
clpc_new_result,power_mw,96.7561
clpc_new_result,setup_slack_ns,0.599303
clpc_new_result,synth_cells,36169
clpc_new_result,timed_endpoints,45170
clpc_new_result,wire_length_um,1.9326e+06
clpc_rf_hold,bench_search_cycles,13586
clpc_rf_hold,bench_update_cycles,39689
clpc_rf_hold,cell_area_um2,495199
clpc_rf_hold,core_area_um2,8.23773e+06
clpc_rf_hold,die_area_um2,8.36031e+06
clpc_rf_hold,excepted_endpoints,260
clpc_rf_hold,exceptions,17
clpc_rf_hold,hold_slack_ns,0.069106
clpc_rf_hold,max_delays_ns,12.207
clpc_rf_hold,period_ns,12.207
clpc_rf_hold,power_mw,95.6037
clpc_rf_hold,setup_slack_ns,0.595917
clpc_rf_hold,synth_cells,37444
clpc_rf_hold,timed_endpoints,44964
clpc_rf_hold,wire_length_um,2.04759e+06
clpc_sram1k,bench_search_cycles,13586
clpc_sram1k,bench_update_cycles,39689
clpc_sram1k,cell_area_um2,533764
clpc_sram1k,core_area_um2,1.08016e+07
clpc_sram1k,die_area_um2,1.09419e+07
clpc_sram1k,excepted_endpoints,256
clpc_sram1k,exceptions,17
clpc_sram1k,hold_slack_ns,0.082348
clpc_sram1k,max_delays_ns,12.207
clpc_sram1k,period_ns,12.207
clpc_sram1k,power_mw,129.363
clpc_sram1k,setup_slack_ns,0.267613
clpc_sram1k,synth_cells,37387
clpc_sram1k,timed_endpoints,46222
clpc_sram1k,wire_length_um,2.14304e+06
