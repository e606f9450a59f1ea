name,figure,value
rake,bench_power_end_ns,860838
rake,bench_power_start_ns,294173
rake,bench_symbol_cycles,128
rake,cell_area_um2,1.00779e+06
rake,core_area_um2,2.08023e+06
rake,die_area_um2,2.12558e+06
rake,excepted_endpoints,4420
rake,exceptions,31
rake,hold_slack_ns,0.02309
rake,max_delays_ns,8
rake,period_ns,8.138
rake,power_mw,3.8189
rake,setup_slack_ns,-0.099499
rake,synth_cells,44250
rake,timed_endpoints,34204
rake,wire_length_um,3.88474e+06
