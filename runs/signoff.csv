name,figure,value
rake,bench_power_end_ns,860838
rake,bench_power_start_ns,294173
rake,bench_symbol_cycles,128
rake,cell_area_um2,907167
rake,core_area_um2,2.08023e+06
rake,die_area_um2,2.12558e+06
rake,excepted_endpoints,4452
rake,exceptions,31
rake,hold_slack_ns,0.032738
rake,max_delays_ns,8
rake,period_ns,8.138
rake,power_mw,4.34902
rake,setup_slack_ns,0.087191
rake,synth_cells,40722
rake,timed_endpoints,31924
rake,wire_length_um,3.46897e+06
