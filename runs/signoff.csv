name,figure,value
tsync-base,bench_burst_cycles,2940
tsync-base,cell_area_um2,628795
tsync-base,core_area_um2,2.86513e+06
tsync-base,die_area_um2,2.99988e+06
tsync-base,excepted_endpoints,6546
tsync-base,exceptions,14
tsync-base,hold_slack_ns,0.104113
tsync-base,max_delays_ns,58.749
tsync-base,period_ns,8.333
tsync-base,power_mw,34.5734
tsync-base,setup_slack_ns,0.47621
tsync-base,synth_cells,30806
tsync-base,timed_endpoints,24251
tsync-base,wire_length_um,1.93595e+06
tsync-base_130,bench_burst_cycles,2940
tsync-base_130,cell_area_um2,600073
tsync-base_130,core_area_um2,2.86513e+06
tsync-base_130,die_area_um2,2.99988e+06
tsync-base_130,excepted_endpoints,6114
tsync-base_130,exceptions,14
tsync-base_130,hold_slack_ns,0.05014
tsync-base_130,max_delays_ns,58.108
tsync-base_130,period_ns,7.692
tsync-base_130,power_mw,28.152
tsync-base_130,setup_slack_ns,0.303472
tsync-base_130,synth_cells,30633
tsync-base_130,timed_endpoints,23959
tsync-base_130,wire_length_um,1.94598e+06
tsync-base_eco1,bench_burst_cycles,2940
tsync-base_eco1,cell_area_um2,628795
tsync-base_eco1,core_area_um2,2.86513e+06
tsync-base_eco1,die_area_um2,2.99988e+06
tsync-base_eco1,excepted_endpoints,6546
tsync-base_eco1,exceptions,14
tsync-base_eco1,hold_slack_ns,0.104113
tsync-base_eco1,max_delays_ns,58.749
tsync-base_eco1,period_ns,8.333
tsync-base_eco1,power_mw,34.5734
tsync-base_eco1,setup_slack_ns,0.476019
tsync-base_eco1,synth_cells,30916
tsync-base_eco1,timed_endpoints,24251
tsync-base_eco1,wire_length_um,1.93887e+06
tsync-base_lp,bench_burst_cycles,2940
tsync-base_lp,cell_area_um2,599565
tsync-base_lp,core_area_um2,2.86513e+06
tsync-base_lp,die_area_um2,2.99988e+06
tsync-base_lp,excepted_endpoints,6114
tsync-base_lp,exceptions,14
tsync-base_lp,hold_slack_ns,0.099703
tsync-base_lp,max_delays_ns,58.749
tsync-base_lp,period_ns,8.333
tsync-base_lp,power_mw,25.7913
tsync-base_lp,setup_slack_ns,0.454486
tsync-base_lp,synth_cells,30525
tsync-base_lp,timed_endpoints,23967
tsync-base_lp,wire_length_um,1.91884e+06
tsync-reduced,bench_burst_cycles,2940
tsync-reduced,cell_area_um2,624887
tsync-reduced,core_area_um2,2.57314e+06
tsync-reduced,die_area_um2,2.70359e+06
tsync-reduced,excepted_endpoints,6542
tsync-reduced,exceptions,14
tsync-reduced,hold_slack_ns,0.081769
tsync-reduced,max_delays_ns,58.749
tsync-reduced,period_ns,8.333
tsync-reduced,power_mw,34.3249
tsync-reduced,setup_slack_ns,0.752386
tsync-reduced,synth_cells,30806
tsync-reduced,timed_endpoints,24249
tsync-reduced,wire_length_um,1.95828e+06
tsync-reduced_130,bench_burst_cycles,2940
tsync-reduced_130,cell_area_um2,604874
tsync-reduced_130,core_area_um2,2.56402e+06
tsync-reduced_130,die_area_um2,2.69434e+06
tsync-reduced_130,excepted_endpoints,6114
tsync-reduced_130,exceptions,14
tsync-reduced_130,hold_slack_ns,0.105482
tsync-reduced_130,max_delays_ns,58.108
tsync-reduced_130,period_ns,7.692
tsync-reduced_130,power_mw,28.6955
tsync-reduced_130,setup_slack_ns,0.305024
tsync-reduced_130,synth_cells,30633
tsync-reduced_130,timed_endpoints,23959
tsync-reduced_130,wire_length_um,1.95754e+06
tsync-reduced_eco1,bench_burst_cycles,2940
tsync-reduced_eco1,cell_area_um2,624887
tsync-reduced_eco1,core_area_um2,2.57314e+06
tsync-reduced_eco1,die_area_um2,2.70359e+06
tsync-reduced_eco1,excepted_endpoints,6542
tsync-reduced_eco1,exceptions,14
tsync-reduced_eco1,hold_slack_ns,0.081884
tsync-reduced_eco1,max_delays_ns,58.749
tsync-reduced_eco1,period_ns,8.333
tsync-reduced_eco1,power_mw,34.326
tsync-reduced_eco1,setup_slack_ns,0.752386
tsync-reduced_eco1,synth_cells,30916
tsync-reduced_eco1,timed_endpoints,24249
tsync-reduced_eco1,wire_length_um,1.96106e+06
tsync-reduced_lp,bench_burst_cycles,2940
tsync-reduced_lp,cell_area_um2,601797
tsync-reduced_lp,core_area_um2,2.56402e+06
tsync-reduced_lp,die_area_um2,2.69434e+06
tsync-reduced_lp,excepted_endpoints,6114
tsync-reduced_lp,exceptions,14
tsync-reduced_lp,hold_slack_ns,0.091623
tsync-reduced_lp,max_delays_ns,58.749
tsync-reduced_lp,period_ns,8.333
tsync-reduced_lp,power_mw,25.9887
tsync-reduced_lp,setup_slack_ns,0.77019
tsync-reduced_lp,synth_cells,30525
tsync-reduced_lp,timed_endpoints,23967
tsync-reduced_lp,wire_length_um,1.97741e+06
