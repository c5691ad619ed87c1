name,figure,value
cachalot,bench_arcs_per_cycle,1
cachalot,bench_cycles,42026
cachalot,bench_virus_busy_from_ns,262494
cachalot,bench_virus_busy_to_ns,266803
cachalot,cell_area_um2,899610
cachalot,core_area_um2,4.60978e+06
cachalot,die_area_um2,8.9626e+06
cachalot,excepted_endpoints,17008
cachalot,exceptions,19
cachalot,hold_slack_ns,0.078249
cachalot,max_delays_ns,28.695
cachalot,period_ns,8.695
cachalot,power_mw,79.4294
cachalot,setup_slack_ns,0.301496
cachalot,synth_cells,35755
cachalot,timed_endpoints,89730
cachalot,wire_length_um,3.80658e+06
cachalot_125mhz,bench_arcs_per_cycle,1
cachalot_125mhz,bench_cycles,43339
cachalot_125mhz,bench_virus_busy_from_ns,243774
cachalot_125mhz,bench_virus_busy_to_ns,247723
cachalot_125mhz,cell_area_um2,938136
cachalot_125mhz,core_area_um2,4.60978e+06
cachalot_125mhz,die_area_um2,8.9626e+06
cachalot_125mhz,excepted_endpoints,17108
cachalot_125mhz,exceptions,19
cachalot_125mhz,hold_slack_ns,0.064807
cachalot_125mhz,max_delays_ns,28
cachalot_125mhz,period_ns,8
cachalot_125mhz,power_mw,88.2748
cachalot_125mhz,setup_slack_ns,0.489583
cachalot_125mhz,synth_cells,36092
cachalot_125mhz,timed_endpoints,89730
cachalot_125mhz,wire_length_um,3.8611e+06
cachalot_125mhz_rev2,bench_arcs_per_cycle,1
cachalot_125mhz_rev2,bench_cycles,43339
cachalot_125mhz_rev2,bench_virus_busy_from_ns,243774
cachalot_125mhz_rev2,bench_virus_busy_to_ns,247723
cachalot_125mhz_rev2,cell_area_um2,978156
cachalot_125mhz_rev2,core_area_um2,4.60978e+06
cachalot_125mhz_rev2,die_area_um2,8.9626e+06
cachalot_125mhz_rev2,excepted_endpoints,17108
cachalot_125mhz_rev2,exceptions,19
cachalot_125mhz_rev2,hold_slack_ns,0.070106
cachalot_125mhz_rev2,max_delays_ns,28
cachalot_125mhz_rev2,period_ns,8
cachalot_125mhz_rev2,power_mw,92.0314
cachalot_125mhz_rev2,setup_slack_ns,0.38373
cachalot_125mhz_rev2,synth_cells,35989
cachalot_125mhz_rev2,timed_endpoints,89738
cachalot_125mhz_rev2,wire_length_um,4.05173e+06
cachalot_125mhz_revb,bench_arcs_per_cycle,1
cachalot_125mhz_revb,bench_cycles,43339
cachalot_125mhz_revb,bench_virus_busy_from_ns,243774
cachalot_125mhz_revb,bench_virus_busy_to_ns,247723
cachalot_125mhz_revb,cell_area_um2,977695
cachalot_125mhz_revb,core_area_um2,4.60978e+06
cachalot_125mhz_revb,die_area_um2,8.9626e+06
cachalot_125mhz_revb,excepted_endpoints,17892
cachalot_125mhz_revb,exceptions,20
cachalot_125mhz_revb,hold_slack_ns,0.050916
cachalot_125mhz_revb,max_delays_ns,28
cachalot_125mhz_revb,period_ns,8
cachalot_125mhz_revb,power_mw,87.3903
cachalot_125mhz_revb,setup_slack_ns,0.577768
cachalot_125mhz_revb,synth_cells,35751
cachalot_125mhz_revb,timed_endpoints,91406
cachalot_125mhz_revb,wire_length_um,4.09896e+06
cachalot_125mhz_revc,bench_arcs_per_cycle,1
cachalot_125mhz_revc,bench_cycles,43339
cachalot_125mhz_revc,bench_virus_busy_from_ns,243774
cachalot_125mhz_revc,bench_virus_busy_to_ns,247723
cachalot_125mhz_revc,cell_area_um2,970158
cachalot_125mhz_revc,core_area_um2,4.60978e+06
cachalot_125mhz_revc,die_area_um2,8.9626e+06
cachalot_125mhz_revc,excepted_endpoints,10126
cachalot_125mhz_revc,exceptions,21
cachalot_125mhz_revc,hold_slack_ns,0.059828
cachalot_125mhz_revc,max_delays_ns,28
cachalot_125mhz_revc,period_ns,8
cachalot_125mhz_revc,power_mw,86.4976
cachalot_125mhz_revc,setup_slack_ns,0.384206
cachalot_125mhz_revc,synth_cells,36141
cachalot_125mhz_revc,timed_endpoints,91452
cachalot_125mhz_revc,wire_length_um,4.0288e+06
cachalot_125mhz_spare,bench_arcs_per_cycle,1
cachalot_125mhz_spare,bench_cycles,43339
cachalot_125mhz_spare,bench_virus_busy_from_ns,243774
cachalot_125mhz_spare,bench_virus_busy_to_ns,247723
cachalot_125mhz_spare,cell_area_um2,978156
cachalot_125mhz_spare,core_area_um2,4.60978e+06
cachalot_125mhz_spare,die_area_um2,8.9626e+06
cachalot_125mhz_spare,excepted_endpoints,17104
cachalot_125mhz_spare,exceptions,19
cachalot_125mhz_spare,hold_slack_ns,0.070105
cachalot_125mhz_spare,max_delays_ns,28
cachalot_125mhz_spare,period_ns,8
cachalot_125mhz_spare,power_mw,92.0285
cachalot_125mhz_spare,setup_slack_ns,0.383737
cachalot_125mhz_spare,synth_cells,35865
cachalot_125mhz_spare,timed_endpoints,89730
cachalot_125mhz_spare,wire_length_um,4.04803e+06
cachalot_eco1,bench_arcs_per_cycle,1
cachalot_eco1,bench_cycles,42026
cachalot_eco1,bench_virus_busy_from_ns,262494
cachalot_eco1,bench_virus_busy_to_ns,266803
cachalot_eco1,cell_area_um2,901470
cachalot_eco1,core_area_um2,4.60978e+06
cachalot_eco1,die_area_um2,8.9626e+06
cachalot_eco1,excepted_endpoints,17008
cachalot_eco1,exceptions,19
cachalot_eco1,hold_slack_ns,0.078239
cachalot_eco1,max_delays_ns,28.695
cachalot_eco1,period_ns,8.695
cachalot_eco1,power_mw,79.5054
cachalot_eco1,setup_slack_ns,0.301149
cachalot_eco1,synth_cells,35820
cachalot_eco1,timed_endpoints,89730
cachalot_eco1,wire_length_um,3.82538e+06
