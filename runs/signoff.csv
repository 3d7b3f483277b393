name,figure,value
cgra_cluster,bench_cycles_per_header,4
cgra_cluster,cell_area_um2,6482.12
cgra_cluster,core_area_um2,16036
cgra_cluster,die_area_um2,16310.7
cgra_cluster,excepted_endpoints,0
cgra_cluster,exceptions,4
cgra_cluster,hold_slack_ns,0.003096
cgra_cluster,period_ns,1.176
cgra_cluster,power_mw,19.5027
cgra_cluster,setup_slack_ns,0.04626
cgra_cluster,synth_cells,43548
cgra_cluster,timed_endpoints,33932
cgra_cluster,wire_length_um,296823
cgra_tile,bench_cycles_per_header,4
cgra_tile,cell_area_um2,4921.07
cgra_tile,core_area_um2,90664.9
cgra_tile,die_area_um2,91322.5
cgra_tile,excepted_endpoints,344
cgra_tile,exceptions,19
cgra_tile,hold_slack_ns,0.003998
cgra_tile,max_delays_ns,13.528
cgra_tile,period_ns,1.176
cgra_tile,power_mw,114.26
cgra_tile,setup_slack_ns,0.004752
cgra_tile,synth_cells,23867
cgra_tile,timed_endpoints,39310
cgra_tile,wire_length_um,479421
