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
tsync-base_130,cell_area_um2,602261
tsync-base_130,core_area_um2,2.86513e+06
tsync-base_130,die_area_um2,2.99988e+06
tsync-base_130,excepted_endpoints,6542
tsync-base_130,exceptions,14
tsync-base_130,hold_slack_ns,0.080201
tsync-base_130,max_delays_ns,58.108
tsync-base_130,period_ns,7.692
tsync-base_130,power_mw,28.0962
tsync-base_130,setup_slack_ns,0.280023
tsync-base_130,synth_cells,30993
tsync-base_130,timed_endpoints,24317
tsync-base_130,wire_length_um,1.95076e+06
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
tsync-base_lp,cell_area_um2,602713
tsync-base_lp,core_area_um2,2.86513e+06
tsync-base_lp,die_area_um2,2.99988e+06
tsync-base_lp,excepted_endpoints,6542
tsync-base_lp,exceptions,14
tsync-base_lp,hold_slack_ns,0.10512
tsync-base_lp,max_delays_ns,58.749
tsync-base_lp,period_ns,8.333
tsync-base_lp,power_mw,25.9996
tsync-base_lp,setup_slack_ns,0.436655
tsync-base_lp,synth_cells,30850
tsync-base_lp,timed_endpoints,24339
tsync-base_lp,wire_length_um,1.93316e+06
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
tsync-reduced_130,cell_area_um2,631094
tsync-reduced_130,core_area_um2,2.57314e+06
tsync-reduced_130,die_area_um2,2.70359e+06
tsync-reduced_130,excepted_endpoints,6542
tsync-reduced_130,exceptions,14
tsync-reduced_130,hold_slack_ns,0.089834
tsync-reduced_130,max_delays_ns,58.108
tsync-reduced_130,period_ns,7.692
tsync-reduced_130,power_mw,28.145
tsync-reduced_130,setup_slack_ns,0.326742
tsync-reduced_130,synth_cells,30993
tsync-reduced_130,timed_endpoints,24317
tsync-reduced_130,wire_length_um,1.98764e+06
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
tsync-reduced_lp,cell_area_um2,628439
tsync-reduced_lp,core_area_um2,2.57314e+06
tsync-reduced_lp,die_area_um2,2.70359e+06
tsync-reduced_lp,excepted_endpoints,6542
tsync-reduced_lp,exceptions,14
tsync-reduced_lp,hold_slack_ns,0.10011
tsync-reduced_lp,max_delays_ns,58.749
tsync-reduced_lp,period_ns,8.333
tsync-reduced_lp,power_mw,26.3073
tsync-reduced_lp,setup_slack_ns,0.616564
tsync-reduced_lp,synth_cells,30850
tsync-reduced_lp,timed_endpoints,24339
tsync-reduced_lp,wire_length_um,2.00295e+06
