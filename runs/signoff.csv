name,figure,value
l0tp,bench_latency_cycles,24
l0tp,bench_primitive_rate_mhz,155
l0tp,cell_area_um2,628728
l0tp,core_area_um2,6.84445e+06
l0tp,die_area_um2,6.91516e+06
l0tp,excepted_endpoints,30
l0tp,exceptions,11
l0tp,hold_slack_ns,0.088018
l0tp,max_delays_ns,69.3548
l0tp,period_ns,6.4516
l0tp,power_mw,206.751
l0tp,setup_slack_ns,0.163253
l0tp,synth_cells,22541
l0tp,timed_endpoints,48050
l0tp,wire_length_um,3.08196e+06
l0tp_partition,bench_latency_cycles,24
l0tp_partition,bench_primitive_rate_mhz,155
l0tp_partition,cell_area_um2,538552
l0tp_partition,core_area_um2,1.34791e+06
l0tp_partition,die_area_um2,1.36916e+06
l0tp_partition,excepted_endpoints,0
l0tp_partition,exceptions,4
l0tp_partition,hold_slack_ns,0.089219
l0tp_partition,period_ns,6.4516
l0tp_partition,power_mw,43.145
l0tp_partition,setup_slack_ns,0.129018
l0tp_partition,synth_cells,27613
l0tp_partition,timed_endpoints,24421
l0tp_partition,wire_length_um,2.11494e+06
