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
stanwood125,bench_missed_pulses,0
stanwood125,bench_pulses,2622
stanwood125,cell_area_um2,548968
stanwood125,core_area_um2,2.72597e+06
stanwood125,die_area_um2,5.47476e+06
stanwood125,excepted_endpoints,1908
stanwood125,exceptions,20
stanwood125,hold_slack_ns,0.060444
stanwood125,max_delays_ns,8
stanwood125,multicycles,16
stanwood125,period_ns,8
stanwood125,power_mw,33.6662
stanwood125,setup_slack_ns,0.374544
stanwood125,synth_cells,26667
stanwood125,timed_endpoints,29770
stanwood125,wire_length_um,1.91543e+06
