name,figure,value
rake,bench_symbol_cycles,128
rake,cell_area_um2,848488
rake,core_area_um2,2.08023e+06
rake,die_area_um2,2.12558e+06
rake,excepted_endpoints,3804
rake,exceptions,31
rake,hold_slack_ns,0.027646
rake,max_delays_ns,8
rake,period_ns,8.138
rake,power_mw,5.40729
rake,setup_slack_ns,-2.0179
rake,synth_cells,40694
rake,timed_endpoints,28844
rake,wire_length_um,3.28451e+06
