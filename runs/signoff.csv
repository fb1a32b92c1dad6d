name,figure,value
ratnagiri_csr,bench_spectrum_interval_cycles,32768
ratnagiri_csr,cell_area_um2,456503
ratnagiri_csr,core_area_um2,5.02983e+06
ratnagiri_csr,die_area_um2,5.1261e+06
ratnagiri_csr,excepted_endpoints,491
ratnagiri_csr,exceptions,65
ratnagiri_csr,hold_slack_ns,0.11079
ratnagiri_csr,max_delays_ns,118.958
ratnagiri_csr,period_ns,13.333
ratnagiri_csr,power_mw,109.64
ratnagiri_csr,setup_slack_ns,0.989074
ratnagiri_csr,synth_cells,36808
ratnagiri_csr,timed_endpoints,42481
ratnagiri_csr,wire_length_um,2.1306e+06
