name,figure,value
l0tp,bench_latency_cycles,24
l0tp,bench_primitive_rate_mhz,155
l0tp,cell_area_um2,622811
l0tp,core_area_um2,6.84445e+06
l0tp,die_area_um2,6.90102e+06
l0tp,excepted_endpoints,30
l0tp,exceptions,11
l0tp,hold_slack_ns,0.118142
l0tp,max_delays_ns,69.3548
l0tp,period_ns,6.4516
l0tp,power_mw,289.699
l0tp,setup_slack_ns,0.137912
l0tp,synth_cells,24158
l0tp,timed_endpoints,46877
l0tp,wire_length_um,2.92988e+06
l0tp_eco1,bench_latency_cycles,24
l0tp_eco1,bench_primitive_rate_mhz,155
l0tp_eco1,cell_area_um2,622811
l0tp_eco1,core_area_um2,6.84445e+06
l0tp_eco1,die_area_um2,6.90102e+06
l0tp_eco1,excepted_endpoints,30
l0tp_eco1,exceptions,11
l0tp_eco1,hold_slack_ns,0.118105
l0tp_eco1,max_delays_ns,69.3548
l0tp_eco1,period_ns,6.4516
l0tp_eco1,power_mw,289.713
l0tp_eco1,setup_slack_ns,0.136694
l0tp_eco1,synth_cells,24219
l0tp_eco1,timed_endpoints,46905
l0tp_eco1,wire_length_um,2.93454e+06
l0tp_eco2,bench_latency_cycles,24
l0tp_eco2,bench_primitive_rate_mhz,155
l0tp_eco2,cell_area_um2,622811
l0tp_eco2,clock_power_mw,13.4959
l0tp_eco2,combinational_power_mw,3.24183
l0tp_eco2,core_area_um2,6.84445e+06
l0tp_eco2,die_area_um2,6.90102e+06
l0tp_eco2,excepted_endpoints,30
l0tp_eco2,exceptions,11
l0tp_eco2,hold_slack_ns,0.118105
l0tp_eco2,internal_power_mw,50.2306
l0tp_eco2,leakage_power_mw,0.00821522
l0tp_eco2,macro_power_mw,237.787
l0tp_eco2,max_delays_ns,69.3548
l0tp_eco2,period_ns,6.4516
l0tp_eco2,power_mw,289.718
l0tp_eco2,sequential_power_mw,35.1925
l0tp_eco2,setup_slack_ns,0.136586
l0tp_eco2,switching_power_mw,10.3907
l0tp_eco2,synth_cells,24210
l0tp_eco2,timed_endpoints,46935
l0tp_eco2,wire_length_um,2.94066e+06
l0tp_partition,bench_latency_cycles,24
l0tp_partition,bench_primitive_rate_mhz,155
l0tp_partition,cell_area_um2,525984
l0tp_partition,clock_power_mw,8.45686
l0tp_partition,combinational_power_mw,5.8806
l0tp_partition,core_area_um2,1.34791e+06
l0tp_partition,die_area_um2,1.36916e+06
l0tp_partition,excepted_endpoints,0
l0tp_partition,exceptions,4
l0tp_partition,hold_slack_ns,0.046528
l0tp_partition,internal_power_mw,47.378
l0tp_partition,leakage_power_mw,0.00740744
l0tp_partition,macro_power_mw,21.3407
l0tp_partition,period_ns,6.4516
l0tp_partition,power_mw,57.272
l0tp_partition,sequential_power_mw,21.5939
l0tp_partition,setup_slack_ns,0.173668
l0tp_partition,switching_power_mw,9.88666
l0tp_partition,synth_cells,27953
l0tp_partition,timed_endpoints,23790
l0tp_partition,wire_length_um,2.1025e+06
