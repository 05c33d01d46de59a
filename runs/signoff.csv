name,figure,value
xdb_bridge,bench_headers_per_cycle,1
xdb_bridge,bench_latency_cycles,6
xdb_bridge,cell_area_um2,3089.46
xdb_bridge,core_area_um2,96189.5
xdb_bridge,die_area_um2,96881
xdb_bridge,excepted_endpoints,6156
xdb_bridge,exceptions,10
xdb_bridge,hold_slack_ns,0.00862
xdb_bridge,max_delays_ns,11
xdb_bridge,period_ns,1
xdb_bridge,power_mw,216.538
xdb_bridge,setup_slack_ns,0.027272
xdb_bridge,synth_cells,17917
xdb_bridge,timed_endpoints,22301
xdb_bridge,wire_length_um,257505
xdb_port,bench_headers_per_cycle,1
xdb_port,bench_latency_cycles,6
xdb_port,cell_area_um2,9261.54
xdb_port,core_area_um2,19683
xdb_port,die_area_um2,20034.1
xdb_port,excepted_endpoints,6312
xdb_port,exceptions,4
xdb_port,hold_slack_ns,0.007012
xdb_port,max_delays_ns,11
xdb_port,period_ns,1
xdb_port,power_mw,53.4752
xdb_port,setup_slack_ns,0.01237
xdb_port,synth_cells,54166
xdb_port,timed_endpoints,64314
xdb_port,wire_length_um,420658
