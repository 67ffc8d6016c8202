# written by dft/coverage_check.py --write from the ATPG's summary.json; one row per grade
grade,netlist,faults,collapsed,DS,DI,PD,AU,AB,UD,UU,TI,BL,RE,test_coverage,test_coverage_collapsed,fault_coverage,patterns,reset_patterns,vectors,test_time_ms,macro_shadow
release-1.3,build/atpg/release-1.3/7_final_logic.v,227284,156870,173977,39593,12,7495,210,0,3652,1666,37,642,96.513,97.093,93.966,1241,13,1266644,50.67,7404
stanwood125,build/layout/5_final_logic.v,244582,167299,187654,41535,32,8547,267,0,4590,1189,88,680,96.284,97.156,93.706,1768,13,1904077,76.16,8477
stanwood2k,build/layout/5_final_logic.v,274418,185375,206231,46505,34,11905,487,0,7586,832,37,801,95.314,96.496,92.099,1781,13,2144620,85.78,11844
