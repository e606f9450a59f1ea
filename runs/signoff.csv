name,figure,value
rake,bench_symbol_cycles,128
rake,cell_area_um2,896192
rake,core_area_um2,2.08023e+06
rake,die_area_um2,2.12558e+06
rake,excepted_endpoints,4436
rake,exceptions,31
rake,hold_slack_ns,0.042501
rake,max_delays_ns,8
rake,period_ns,8.138
rake,power_mw,4.81392
rake,setup_slack_ns,-0.912798
rake,synth_cells,40076
rake,timed_endpoints,29970
rake,wire_length_um,3.31919e+06
