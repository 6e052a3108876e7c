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
