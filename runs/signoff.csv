name,figure,value
laredo_ubp,bench_banks_cycles,18750
laredo_ubp,bench_boundary_cycles,8766
laredo_ubp,bench_cycles,66111
laredo_ubp,bench_peak_from_ns,31882.7
laredo_ubp,bench_peak_to_ns,529011
laredo_ubp,bench_throughput_pct,99.13
laredo_ubp,cell_area_um2,411227
laredo_ubp,core_area_um2,9.30725e+06
laredo_ubp,die_area_um2,9.31024e+06
laredo_ubp,excepted_endpoints,4802
laredo_ubp,exceptions,17
laredo_ubp,hold_slack_ns,0.080513
laredo_ubp,max_delays_ns,8.51
laredo_ubp,period_ns,8.51
laredo_ubp,power_mw,120.877
laredo_ubp,setup_slack_ns,0.398358
laredo_ubp,synth_cells,16101
laredo_ubp,timed_endpoints,23730
laredo_ubp,wire_length_um,2.23866e+06
ubp_part,bench_banks_cycles,18750
ubp_part,bench_boundary_cycles,8766
ubp_part,bench_cycles,66111
ubp_part,bench_peak_from_ns,31882.7
ubp_part,bench_peak_to_ns,529011
ubp_part,bench_throughput_pct,99.13
ubp_part,cell_area_um2,390531
ubp_part,core_area_um2,1.86705e+06
ubp_part,die_area_um2,1.88494e+06
ubp_part,excepted_endpoints,0
ubp_part,exceptions,4
ubp_part,hold_slack_ns,0.051024
ubp_part,period_ns,8.51
ubp_part,power_mw,25.5939
ubp_part,setup_slack_ns,0.2367
ubp_part,synth_cells,18308
ubp_part,timed_endpoints,14770
ubp_part,wire_length_um,1.39629e+06
