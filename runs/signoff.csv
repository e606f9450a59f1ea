name,figure,value
rake,bench_power_end_ns,860838
rake,bench_power_start_ns,294173
rake,bench_symbol_cycles,128
rake,cell_area_um2,942726
rake,core_area_um2,2.08023e+06
rake,die_area_um2,2.12558e+06
rake,excepted_endpoints,4480
rake,exceptions,31
rake,hold_slack_ns,0.036762
rake,max_delays_ns,8
rake,period_ns,8.138
rake,power_mw,4.23436
rake,setup_slack_ns,0.053818
rake,synth_cells,41843
rake,timed_endpoints,32655
rake,wire_length_um,3.51473e+06
