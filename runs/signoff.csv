name,figure,value
ratnagiri_csr,bench_spectrum_interval_cycles,32768
ratnagiri_csr,cell_area_um2,456837
ratnagiri_csr,core_area_um2,5.02983e+06
ratnagiri_csr,die_area_um2,5.1261e+06
ratnagiri_csr,excepted_endpoints,519
ratnagiri_csr,exceptions,84
ratnagiri_csr,hold_slack_ns,0.116618
ratnagiri_csr,max_delays_ns,118.958
ratnagiri_csr,period_ns,13.333
ratnagiri_csr,power_mw,112.852
ratnagiri_csr,setup_slack_ns,0.897918
ratnagiri_csr,synth_cells,36633
ratnagiri_csr,timed_endpoints,53862
ratnagiri_csr,wire_length_um,2.14245e+06
ratnagiri_csr4,bench_spectrum_interval_cycles,32768
ratnagiri_csr4,cell_area_um2,541179
ratnagiri_csr4,core_area_um2,5.61949e+06
ratnagiri_csr4,die_area_um2,5.7215e+06
ratnagiri_csr4,excepted_endpoints,527
ratnagiri_csr4,exceptions,84
ratnagiri_csr4,hold_slack_ns,0.11584
ratnagiri_csr4,max_delays_ns,118.958
ratnagiri_csr4,period_ns,13.333
ratnagiri_csr4,power_mw,123.876
ratnagiri_csr4,setup_slack_ns,0.741439
ratnagiri_csr4,synth_cells,43594
ratnagiri_csr4,timed_endpoints,62370
ratnagiri_csr4,wire_length_um,2.42171e+06
