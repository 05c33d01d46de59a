name,figure,value
xdb_bridge,bench_headers_per_cycle,1
xdb_bridge,bench_latency_cycles,6
xdb_bridge,cell_area_um2,3010.65
xdb_bridge,core_area_um2,96189.5
xdb_bridge,die_area_um2,96881
xdb_bridge,excepted_endpoints,6156
xdb_bridge,exceptions,10
xdb_bridge,hold_slack_ns,0.006869
xdb_bridge,max_delays_ns,11
xdb_bridge,period_ns,1
xdb_bridge,power_mw,216.891
xdb_bridge,setup_slack_ns,0.014089
xdb_bridge,synth_cells,17966
xdb_bridge,timed_endpoints,22301
xdb_bridge,wire_length_um,232952
xdb_port,bench_headers_per_cycle,1
xdb_port,bench_latency_cycles,6
xdb_port,cell_area_um2,9262.89
xdb_port,core_area_um2,19683
xdb_port,die_area_um2,20034.1
xdb_port,excepted_endpoints,6174
xdb_port,exceptions,4
xdb_port,hold_slack_ns,0.005638
xdb_port,max_delays_ns,11
xdb_port,period_ns,1
xdb_port,power_mw,53.5628
xdb_port,setup_slack_ns,0.011796
xdb_port,synth_cells,54156
xdb_port,timed_endpoints,64304
xdb_port,wire_length_um,419585
