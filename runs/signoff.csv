name,figure,value
cgra_cluster,bench_budget_cycles_per_header,4
cgra_cluster,bench_cycles_per_header,4
cgra_cluster,cell_area_um2,7188.89
cgra_cluster,core_area_um2,17056.2
cgra_cluster,die_area_um2,17339.5
cgra_cluster,excepted_endpoints,0
cgra_cluster,exceptions,4
cgra_cluster,hold_slack_ns,0.003416
cgra_cluster,period_ns,1.176
cgra_cluster,power_mw,19.8012
cgra_cluster,setup_slack_ns,0.045124
cgra_cluster,synth_cells,46130
cgra_cluster,timed_endpoints,38454
cgra_cluster,wire_length_um,317683
cgra_tile,bench_budget_cycles_per_header,4
cgra_tile,bench_cycles_per_header,4
cgra_tile,cell_area_um2,4986.07
cgra_tile,core_area_um2,94879.4
cgra_tile,die_area_um2,95551.6
cgra_tile,excepted_endpoints,344
cgra_tile,exceptions,19
cgra_tile,hold_slack_ns,0.000741
cgra_tile,max_delays_ns,13.528
cgra_tile,period_ns,1.176
cgra_tile,power_mw,115.517
cgra_tile,setup_slack_ns,0.017247
cgra_tile,synth_cells,23843
cgra_tile,timed_endpoints,39310
cgra_tile,wire_length_um,486167
