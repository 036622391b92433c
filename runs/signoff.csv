name,figure,value
l0tp_partition,bench_latency_cycles,24
l0tp_partition,bench_primitive_rate_mhz,155
l0tp_partition,cell_area_um2,521186
l0tp_partition,core_area_um2,1.34791e+06
l0tp_partition,die_area_um2,1.36916e+06
l0tp_partition,excepted_endpoints,0
l0tp_partition,exceptions,4
l0tp_partition,hold_slack_ns,0.108535
l0tp_partition,period_ns,6.4516
l0tp_partition,power_mw,56.715
l0tp_partition,setup_slack_ns,0.207049
l0tp_partition,synth_cells,27953
l0tp_partition,timed_endpoints,23790
l0tp_partition,wire_length_um,2.05602e+06
