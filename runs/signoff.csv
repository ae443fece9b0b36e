name,figure,value
kazoo_dbl,bench_cycles,51913
kazoo_dbl,bench_full_end_ns,21593
kazoo_dbl,bench_full_start_ns,13460
kazoo_dbl,bench_idle_end_ns,24321
kazoo_dbl,bench_idle_start_ns,21836
kazoo_dbl,bench_partial_end_ns,46657
kazoo_dbl,bench_partial_start_ns,25268
kazoo_dbl,bench_pixels_per_kcycle,1000
kazoo_dbl,cell_area_um2,7828.88
kazoo_dbl,core_area_um2,35441.6
kazoo_dbl,die_area_um2,36785.3
kazoo_dbl,excepted_endpoints,4426
kazoo_dbl,exceptions,8
kazoo_dbl,hold_slack_ns,0.009377
kazoo_dbl,max_delays_ns,10.909
kazoo_dbl,period_ns,0.909
kazoo_dbl,power_mw,63.7466
kazoo_dbl,setup_slack_ns,0.021515
kazoo_dbl,synth_cells,41687
kazoo_dbl,timed_endpoints,55685
kazoo_dbl,wire_length_um,410964
kazoo_dbl_eco1,bench_cycles,51913
kazoo_dbl_eco1,bench_full_end_ns,21593
kazoo_dbl_eco1,bench_full_start_ns,13460
kazoo_dbl_eco1,bench_idle_end_ns,24321
kazoo_dbl_eco1,bench_idle_start_ns,21836
kazoo_dbl_eco1,bench_partial_end_ns,46657
kazoo_dbl_eco1,bench_partial_start_ns,25268
kazoo_dbl_eco1,bench_pixels_per_kcycle,1000
kazoo_dbl_eco1,cell_area_um2,7527.87
kazoo_dbl_eco1,core_area_um2,35441.6
kazoo_dbl_eco1,die_area_um2,36785.3
kazoo_dbl_eco1,excepted_endpoints,3964
kazoo_dbl_eco1,exceptions,9
kazoo_dbl_eco1,hold_slack_ns,0.008458
kazoo_dbl_eco1,max_delays_ns,10.909
kazoo_dbl_eco1,period_ns,0.909
kazoo_dbl_eco1,power_mw,64.2823
kazoo_dbl_eco1,setup_slack_ns,0.038497
kazoo_dbl_eco1,synth_cells,41454
kazoo_dbl_eco1,timed_endpoints,55628
kazoo_dbl_eco1,wire_length_um,395896
