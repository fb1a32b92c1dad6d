name,figure,value
ratnagiri_csr,bench_spectrum_interval_cycles,32768
ratnagiri_csr,cell_area_um2,418516
ratnagiri_csr,core_area_um2,5.02983e+06
ratnagiri_csr,die_area_um2,5.1261e+06
ratnagiri_csr,excepted_endpoints,539
ratnagiri_csr,exceptions,84
ratnagiri_csr,hold_slack_ns,0.124079
ratnagiri_csr,max_delays_ns,118.958
ratnagiri_csr,period_ns,13.333
ratnagiri_csr,power_mw,110.038
ratnagiri_csr,setup_slack_ns,0.438742
ratnagiri_csr,synth_cells,35246
ratnagiri_csr,timed_endpoints,53922
ratnagiri_csr,wire_length_um,2.07086e+06
ratnagiri_csr4,bench_spectrum_interval_cycles,32768
ratnagiri_csr4,cell_area_um2,498025
ratnagiri_csr4,core_area_um2,5.61949e+06
ratnagiri_csr4,die_area_um2,5.7215e+06
ratnagiri_csr4,excepted_endpoints,547
ratnagiri_csr4,exceptions,84
ratnagiri_csr4,hold_slack_ns,0.121956
ratnagiri_csr4,max_delays_ns,118.958
ratnagiri_csr4,period_ns,13.333
ratnagiri_csr4,power_mw,124.987
ratnagiri_csr4,setup_slack_ns,1.09489
ratnagiri_csr4,synth_cells,42159
ratnagiri_csr4,timed_endpoints,62430
ratnagiri_csr4,wire_length_um,2.51554e+06
ratnagiri_csr4_2k,bench_spectrum_interval_cycles,32768
ratnagiri_csr4_2k,cell_area_um2,482456
ratnagiri_csr4_2k,core_area_um2,5.13332e+06
ratnagiri_csr4_2k,die_area_um2,5.23077e+06
ratnagiri_csr4_2k,excepted_endpoints,547
ratnagiri_csr4_2k,exceptions,84
ratnagiri_csr4_2k,hold_slack_ns,0.119533
ratnagiri_csr4_2k,max_delays_ns,118.958
ratnagiri_csr4_2k,period_ns,13.333
ratnagiri_csr4_2k,power_mw,113.762
ratnagiri_csr4_2k,setup_slack_ns,1.26236
ratnagiri_csr4_2k,synth_cells,41685
ratnagiri_csr4_2k,timed_endpoints,60202
ratnagiri_csr4_2k,wire_length_um,2.25913e+06
ratnagiri_csr_r2,bench_spectrum_interval_cycles,32768
ratnagiri_csr_r2,cell_area_um2,418516
ratnagiri_csr_r2,core_area_um2,5.02983e+06
ratnagiri_csr_r2,die_area_um2,5.1261e+06
ratnagiri_csr_r2,eco_nets_rerouted,27
ratnagiri_csr_r2,excepted_endpoints,539
ratnagiri_csr_r2,exceptions,84
ratnagiri_csr_r2,hold_slack_ns,0.124039
ratnagiri_csr_r2,max_delays_ns,118.958
ratnagiri_csr_r2,period_ns,13.333
ratnagiri_csr_r2,power_mw,110.041
ratnagiri_csr_r2,setup_slack_ns,0.438742
ratnagiri_csr_r2,synth_cells,35468
ratnagiri_csr_r2,timed_endpoints,53922
ratnagiri_csr_r2,wire_length_um,2.07328e+06
ratnagiri_csr_s90,bench_spectrum_interval_cycles,32768
ratnagiri_csr_s90,cell_area_um2,420394
ratnagiri_csr_s90,core_area_um2,5.02983e+06
ratnagiri_csr_s90,die_area_um2,5.1261e+06
ratnagiri_csr_s90,excepted_endpoints,531
ratnagiri_csr_s90,exceptions,84
ratnagiri_csr_s90,hold_slack_ns,0.125864
ratnagiri_csr_s90,max_delays_ns,114.131
ratnagiri_csr_s90,period_ns,11.111
ratnagiri_csr_s90,power_mw,132.309
ratnagiri_csr_s90,setup_slack_ns,0.599991
ratnagiri_csr_s90,synth_cells,34989
ratnagiri_csr_s90,timed_endpoints,53914
ratnagiri_csr_s90,wire_length_um,2.13685e+06
