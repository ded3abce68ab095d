name,figure,value
sre_chip,bench_pixels_per_cycle,14.31
sre_chip,cell_area_um2,851843
sre_chip,core_area_um2,2.97842e+06
sre_chip,die_area_um2,9.4864e+06
sre_chip,excepted_endpoints,39422
sre_chip,exceptions,29
sre_chip,hold_slack_ns,0.060337
sre_chip,max_delays_ns,8.474
sre_chip,period_ns,8.474
sre_chip,power_mw,45.4936
sre_chip,setup_slack_ns,0
sre_chip,synth_cells,31632
sre_chip,timed_endpoints,65870
sre_chip,wire_length_um,3.71084e+06
sre_chip_eco1,bench_pixels_per_cycle,14.29
sre_chip_eco1,cell_area_um2,869791
sre_chip_eco1,core_area_um2,2.97842e+06
sre_chip_eco1,die_area_um2,9.4864e+06
sre_chip_eco1,excepted_endpoints,40062
sre_chip_eco1,exceptions,29
sre_chip_eco1,hold_slack_ns,0.035583
sre_chip_eco1,max_delays_ns,8.474
sre_chip_eco1,period_ns,8.474
sre_chip_eco1,power_mw,49.6116
sre_chip_eco1,setup_slack_ns,0
sre_chip_eco1,synth_cells,31999
sre_chip_eco1,timed_endpoints,66614
sre_chip_eco1,wire_length_um,4.34009e+06
