name,figure,value
tetbury_ce,bench_frame_cycles,47980
tetbury_ce,bench_idle_end_ns,203212
tetbury_ce,bench_idle_start_ns,1059
tetbury_ce,bench_load_end_ns,2.73676e+06
tetbury_ce,bench_load_start_ns,590365
tetbury_ce,cell_area_um2,2.62195e+06
tetbury_ce,core_area_um2,8.11121e+06
tetbury_ce,die_area_um2,8.36293e+06
tetbury_ce,excepted_endpoints,104
tetbury_ce,exceptions,13
tetbury_ce,hold_slack_ns,0.04981
tetbury_ce,max_delays_ns,10
tetbury_ce,period_ns,10
tetbury_ce,power_mw,102.061
tetbury_ce,setup_slack_ns,0.184567
tetbury_ce,synth_cells,134590
tetbury_ce,timed_endpoints,132173
tetbury_ce,wire_length_um,1.08682e+07
tetbury_ce_eco1,bench_frame_cycles,48650
tetbury_ce_eco1,bench_idle_end_ns,203212
tetbury_ce_eco1,bench_idle_start_ns,1059
tetbury_ce_eco1,bench_load_end_ns,2.74096e+06
tetbury_ce_eco1,bench_load_start_ns,590365
tetbury_ce_eco1,cell_area_um2,2.57919e+06
tetbury_ce_eco1,core_area_um2,8.11121e+06
tetbury_ce_eco1,die_area_um2,8.36293e+06
tetbury_ce_eco1,excepted_endpoints,104
tetbury_ce_eco1,exceptions,13
tetbury_ce_eco1,hold_slack_ns,0.042784
tetbury_ce_eco1,max_delays_ns,10
tetbury_ce_eco1,period_ns,10
tetbury_ce_eco1,power_mw,101.983
tetbury_ce_eco1,setup_slack_ns,0.110349
tetbury_ce_eco1,synth_cells,132815
tetbury_ce_eco1,timed_endpoints,130633
tetbury_ce_eco1,wire_length_um,1.057e+07
