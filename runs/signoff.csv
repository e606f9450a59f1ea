name,figure,value
rake,bench_power_end_ns,860838
rake,bench_power_start_ns,294173
rake,bench_symbol_cycles,128
rake,cell_area_um2,1.01937e+06
rake,core_area_um2,2.08023e+06
rake,die_area_um2,2.12558e+06
rake,excepted_endpoints,4460
rake,exceptions,31
rake,hold_slack_ns,0.03412
rake,max_delays_ns,8
rake,period_ns,8.138
rake,power_mw,4.0389
rake,setup_slack_ns,-0.953762
rake,synth_cells,44250
rake,timed_endpoints,34416
rake,wire_length_um,4.13952e+06
