name,figure,value
ratnagiri_csr,bench_spectrum_interval_cycles,32768
ratnagiri_csr,cell_area_um2,421955
ratnagiri_csr,core_area_um2,5.02983e+06
ratnagiri_csr,die_area_um2,5.1261e+06
ratnagiri_csr,excepted_endpoints,511
ratnagiri_csr,exceptions,84
ratnagiri_csr,hold_slack_ns,0.104433
ratnagiri_csr,max_delays_ns,118.958
ratnagiri_csr,period_ns,13.333
ratnagiri_csr,power_mw,110.39
ratnagiri_csr,setup_slack_ns,0.718987
ratnagiri_csr,synth_cells,35304
ratnagiri_csr,timed_endpoints,53894
ratnagiri_csr,wire_length_um,2.24116e+06
ratnagiri_csr4,bench_spectrum_interval_cycles,32768
ratnagiri_csr4,cell_area_um2,495675
ratnagiri_csr4,core_area_um2,5.61949e+06
ratnagiri_csr4,die_area_um2,5.7215e+06
ratnagiri_csr4,excepted_endpoints,519
ratnagiri_csr4,exceptions,84
ratnagiri_csr4,hold_slack_ns,0.120705
ratnagiri_csr4,max_delays_ns,118.958
ratnagiri_csr4,period_ns,13.333
ratnagiri_csr4,power_mw,124.759
ratnagiri_csr4,setup_slack_ns,0.456276
ratnagiri_csr4,synth_cells,41811
ratnagiri_csr4,timed_endpoints,62402
ratnagiri_csr4,wire_length_um,2.54398e+06
ratnagiri_csr4_2k,bench_spectrum_interval_cycles,32768
ratnagiri_csr4_2k,cell_area_um2,483812
ratnagiri_csr4_2k,core_area_um2,5.13332e+06
ratnagiri_csr4_2k,die_area_um2,5.23077e+06
ratnagiri_csr4_2k,excepted_endpoints,535
ratnagiri_csr4_2k,exceptions,84
ratnagiri_csr4_2k,hold_slack_ns,0.107739
ratnagiri_csr4_2k,max_delays_ns,118.958
ratnagiri_csr4_2k,period_ns,13.333
ratnagiri_csr4_2k,power_mw,113.781
ratnagiri_csr4_2k,setup_slack_ns,1.12482
ratnagiri_csr4_2k,synth_cells,41578
ratnagiri_csr4_2k,timed_endpoints,60190
ratnagiri_csr4_2k,wire_length_um,2.24364e+06
ratnagiri_csr_r2,bench_spectrum_interval_cycles,32768
ratnagiri_csr_r2,cell_area_um2,421955
ratnagiri_csr_r2,core_area_um2,5.02983e+06
ratnagiri_csr_r2,die_area_um2,5.1261e+06
ratnagiri_csr_r2,eco_nets_rerouted,23
ratnagiri_csr_r2,excepted_endpoints,511
ratnagiri_csr_r2,exceptions,84
ratnagiri_csr_r2,hold_slack_ns,0.104472
ratnagiri_csr_r2,max_delays_ns,118.958
ratnagiri_csr_r2,period_ns,13.333
ratnagiri_csr_r2,power_mw,110.392
ratnagiri_csr_r2,setup_slack_ns,0.718986
ratnagiri_csr_r2,synth_cells,35254
ratnagiri_csr_r2,timed_endpoints,53894
ratnagiri_csr_r2,wire_length_um,2.24324e+06
ratnagiri_csr_s90,bench_spectrum_interval_cycles,32768
ratnagiri_csr_s90,cell_area_um2,420729
ratnagiri_csr_s90,core_area_um2,5.02983e+06
ratnagiri_csr_s90,die_area_um2,5.1261e+06
ratnagiri_csr_s90,excepted_endpoints,519
ratnagiri_csr_s90,exceptions,84
ratnagiri_csr_s90,hold_slack_ns,0.10723
ratnagiri_csr_s90,max_delays_ns,114.131
ratnagiri_csr_s90,period_ns,11.111
ratnagiri_csr_s90,power_mw,132.541
ratnagiri_csr_s90,setup_slack_ns,0.660537
ratnagiri_csr_s90,synth_cells,35054
ratnagiri_csr_s90,timed_endpoints,53902
ratnagiri_csr_s90,wire_length_um,2.10499e+06
