name,figure,value
sga,bench_bases_per_cycle,1
sga,bench_cycles,2056
sga,bench_predecessor_bases_per_cycle,1
sga,bench_short_bases_per_cycle,1
sga,bench_window_end_ns,3055.84
sga,bench_window_start_ns,637.98
sga,cell_area_um2,20258.4
sga,core_area_um2,39648.7
sga,die_area_um2,41411.9
sga,excepted_endpoints,92
sga,exceptions,10
sga,hold_slack_ns,0.006441
sga,max_delays_ns,1.176
sga,period_ns,1.176
sga,power_mw,85.3419
sga,setup_slack_ns,0.027986
sga,synth_cells,133284
sga,timed_endpoints,81960
sga,wire_length_um,800759
