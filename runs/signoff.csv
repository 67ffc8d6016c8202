name,figure,value
stanwood,bench_dwell_cycles,16
stanwood,bench_laser_period_ps,31250
stanwood,bench_missed_pulses,0
stanwood,bench_pulses,2622
stanwood,cell_area_um2,536204
stanwood,core_area_um2,2.72517e+06
stanwood,die_area_um2,5.47476e+06
stanwood,excepted_endpoints,1524
stanwood,exceptions,18
stanwood,hold_slack_ns,0.088173
stanwood,max_delays_ns,10
stanwood,multicycles,12
stanwood,period_ns,10
stanwood,power_mw,23.3412
stanwood,setup_slack_ns,0.788398
stanwood,synth_cells,25965
stanwood,timed_endpoints,29396
stanwood,wire_length_um,1.82935e+06
stanwood125,bench_dwell_cycles,16
stanwood125,bench_laser_period_ps,31250
stanwood125,bench_mbist_full_end_ns,244055
stanwood125,bench_mbist_full_start_ns,63951
stanwood125,bench_missed_pulses,0
stanwood125,bench_pulses,2622
stanwood125,cell_area_um2,572287
stanwood125,core_area_um2,2.72597e+06
stanwood125,die_area_um2,5.47476e+06
stanwood125,excepted_endpoints,2050
stanwood125,exceptions,20
stanwood125,hold_slack_ns,0.08278
stanwood125,max_delays_ns,8
stanwood125,multicycles,16
stanwood125,period_ns,8
stanwood125,power_mw,33.8683
stanwood125,setup_slack_ns,0.303146
stanwood125,synth_cells,27975
stanwood125,timed_endpoints,31985
stanwood125,wire_length_um,2.02644e+06
stanwood2k,bench_dwell_cycles,16
stanwood2k,bench_laser_period_ps,31250
stanwood2k,bench_mbist_full_end_ns,309591
stanwood2k,bench_mbist_full_start_ns,63951
stanwood2k,bench_missed_pulses,0
stanwood2k,bench_pulses,3974
stanwood2k,cell_area_um2,645605
stanwood2k,core_area_um2,4.22944e+06
stanwood2k,die_area_um2,7.53107e+06
stanwood2k,excepted_endpoints,2444
stanwood2k,exceptions,20
stanwood2k,hold_slack_ns,0.068052
stanwood2k,max_delays_ns,8
stanwood2k,multicycles,16
stanwood2k,period_ns,8
stanwood2k,power_mw,36.5564
stanwood2k,setup_slack_ns,0.053283
stanwood2k,synth_cells,30854
stanwood2k,timed_endpoints,37861
stanwood2k,wire_length_um,2.84653e+06
