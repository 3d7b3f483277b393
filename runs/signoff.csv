name,figure,value
cgra_cluster,bench_cycles_per_header,4
cgra_cluster,cell_area_um2,6405.53
cgra_cluster,core_area_um2,16036
cgra_cluster,die_area_um2,16310.7
cgra_cluster,excepted_endpoints,0
cgra_cluster,exceptions,4
cgra_cluster,hold_slack_ns,-0.00547
cgra_cluster,period_ns,1.176
cgra_cluster,power_mw,19.5627
cgra_cluster,setup_slack_ns,0.068684
cgra_cluster,synth_cells,43548
cgra_cluster,timed_endpoints,33932
cgra_cluster,wire_length_um,295160
