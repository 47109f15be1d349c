name,figure,value
candidate_scorer,bench_cycles_per_block,48
candidate_scorer,cell_area_um2,448997
candidate_scorer,core_area_um2,1.14948e+06
candidate_scorer,die_area_um2,1.18624e+06
candidate_scorer,excepted_endpoints,574
candidate_scorer,exceptions,6
candidate_scorer,hold_slack_ns,0.048302
candidate_scorer,max_delays_ns,47.272
candidate_scorer,period_ns,7.272
candidate_scorer,power_mw,24.198
candidate_scorer,setup_slack_ns,0.742532
candidate_scorer,synth_cells,18207
candidate_scorer,timed_endpoints,26100
candidate_scorer,wire_length_um,1.33014e+06
candidate_scorer_150,bench_cycles_per_block,48
candidate_scorer_150,cell_area_um2,451047
candidate_scorer_150,core_area_um2,1.14948e+06
candidate_scorer_150,die_area_um2,1.18624e+06
candidate_scorer_150,excepted_endpoints,574
candidate_scorer_150,exceptions,6
candidate_scorer_150,hold_slack_ns,0.025636
candidate_scorer_150,max_delays_ns,46.667
candidate_scorer_150,period_ns,6.667
candidate_scorer_150,power_mw,26.6194
candidate_scorer_150,setup_slack_ns,0.467252
candidate_scorer_150,synth_cells,18208
candidate_scorer_150,timed_endpoints,26100
candidate_scorer_150,wire_length_um,1.32236e+06
candidate_scorer_col4,bench_cycles_per_block,64
candidate_scorer_col4,cell_area_um2,394126
candidate_scorer_col4,core_area_um2,827381
candidate_scorer_col4,die_area_um2,1.07481e+06
candidate_scorer_col4,excepted_endpoints,592
candidate_scorer_col4,exceptions,6
candidate_scorer_col4,hold_slack_ns,0.039346
candidate_scorer_col4,max_delays_ns,47.272
candidate_scorer_col4,period_ns,7.272
candidate_scorer_col4,power_mw,20.5361
candidate_scorer_col4,setup_slack_ns,0.59419
candidate_scorer_col4,synth_cells,14828
candidate_scorer_col4,timed_endpoints,24060
candidate_scorer_col4,wire_length_um,1.14015e+06
candidate_scorer_eco1,bench_cycles_per_block,48
candidate_scorer_eco1,cell_area_um2,448997
candidate_scorer_eco1,core_area_um2,1.14948e+06
candidate_scorer_eco1,die_area_um2,1.18624e+06
candidate_scorer_eco1,excepted_endpoints,574
candidate_scorer_eco1,exceptions,6
candidate_scorer_eco1,hold_slack_ns,0.048302
candidate_scorer_eco1,max_delays_ns,47.272
candidate_scorer_eco1,period_ns,7.272
candidate_scorer_eco1,power_mw,24.1889
candidate_scorer_eco1,setup_slack_ns,0.742532
candidate_scorer_eco1,synth_cells,18117
candidate_scorer_eco1,timed_endpoints,26100
candidate_scorer_eco1,wire_length_um,1.33038e+06
candidate_scorer_lp,bench_cycles_per_block,48
candidate_scorer_lp,cell_area_um2,441698
candidate_scorer_lp,core_area_um2,1.14948e+06
candidate_scorer_lp,die_area_um2,1.18624e+06
candidate_scorer_lp,excepted_endpoints,578
candidate_scorer_lp,exceptions,6
candidate_scorer_lp,hold_slack_ns,0.046157
candidate_scorer_lp,max_delays_ns,47.272
candidate_scorer_lp,period_ns,7.272
candidate_scorer_lp,power_mw,13.5222
candidate_scorer_lp,setup_slack_ns,0.235172
candidate_scorer_lp,synth_cells,17231
candidate_scorer_lp,timed_endpoints,26169
candidate_scorer_lp,wire_length_um,1.29636e+06
motion_estimator,bench_cycles_per_block,48
motion_estimator,blocks_per_us,2.86458
motion_estimator,cell_area_um2,492198
motion_estimator,core_area_um2,7.56746e+06
motion_estimator,die_area_um2,7.65772e+06
motion_estimator,excepted_endpoints,13308
motion_estimator,exceptions,14
motion_estimator,hold_slack_ns,0.091614
motion_estimator,max_delays_ns,97.272
motion_estimator,period_ns,7.272
motion_estimator,power_mw,126.645
motion_estimator,setup_slack_ns,0.085639
motion_estimator,synth_cells,13066
motion_estimator,timed_endpoints,42630
motion_estimator,wire_length_um,3.67049e+06
motion_estimator_150,bench_cycles_per_block,48
motion_estimator_150,blocks_per_us,3.12484
motion_estimator_150,cell_area_um2,519147
motion_estimator_150,core_area_um2,7.56746e+06
motion_estimator_150,die_area_um2,7.65772e+06
motion_estimator_150,excepted_endpoints,13530
motion_estimator_150,exceptions,14
motion_estimator_150,hold_slack_ns,0.080855
motion_estimator_150,max_delays_ns,96.667
motion_estimator_150,period_ns,6.667
motion_estimator_150,power_mw,141.43
motion_estimator_150,setup_slack_ns,0.058818
motion_estimator_150,synth_cells,13240
motion_estimator_150,timed_endpoints,44283
motion_estimator_150,wire_length_um,3.72263e+06
motion_estimator_col4,bench_cycles_per_block,64
motion_estimator_col4,blocks_per_us,2.14844
motion_estimator_col4,cell_area_um2,508242
motion_estimator_col4,core_area_um2,6.86627e+06
motion_estimator_col4,die_area_um2,6.95159e+06
motion_estimator_col4,excepted_endpoints,12958
motion_estimator_col4,exceptions,14
motion_estimator_col4,hold_slack_ns,0.126023
motion_estimator_col4,max_delays_ns,97.272
motion_estimator_col4,period_ns,7.272
motion_estimator_col4,power_mw,111.383
motion_estimator_col4,setup_slack_ns,0.178327
motion_estimator_col4,synth_cells,12647
motion_estimator_col4,timed_endpoints,42996
motion_estimator_col4,wire_length_um,3.58259e+06
motion_estimator_eco1,bench_cycles_per_block,48
motion_estimator_eco1,blocks_per_us,2.86458
motion_estimator_eco1,cell_area_um2,500649
motion_estimator_eco1,core_area_um2,7.56746e+06
motion_estimator_eco1,die_area_um2,7.65772e+06
motion_estimator_eco1,excepted_endpoints,13046
motion_estimator_eco1,exceptions,14
motion_estimator_eco1,hold_slack_ns,0.025706
motion_estimator_eco1,max_delays_ns,97.272
motion_estimator_eco1,period_ns,7.272
motion_estimator_eco1,power_mw,126.668
motion_estimator_eco1,setup_slack_ns,0.079255
motion_estimator_eco1,synth_cells,12870
motion_estimator_eco1,timed_endpoints,43194
motion_estimator_eco1,wire_length_um,3.66394e+06
motion_estimator_lp,bench_cycles_per_block,48
motion_estimator_lp,blocks_per_us,2.86458
motion_estimator_lp,cell_area_um2,526365
motion_estimator_lp,core_area_um2,7.56746e+06
motion_estimator_lp,die_area_um2,7.65772e+06
motion_estimator_lp,excepted_endpoints,13136
motion_estimator_lp,exceptions,14
motion_estimator_lp,hold_slack_ns,0.147099
motion_estimator_lp,max_delays_ns,97.272
motion_estimator_lp,period_ns,7.272
motion_estimator_lp,power_mw,77.9428
motion_estimator_lp,setup_slack_ns,0.183117
motion_estimator_lp,synth_cells,12959
motion_estimator_lp,timed_endpoints,43290
motion_estimator_lp,wire_length_um,3.78678e+06
motion_estimator_qhd,bench_cycles_per_block,48
motion_estimator_qhd,bench_qhd_row_cycles,16394
motion_estimator_qhd,blocks_per_us,3.12484
motion_estimator_qhd,cell_area_um2,539799
motion_estimator_qhd,core_area_um2,7.56746e+06
motion_estimator_qhd,die_area_um2,7.65772e+06
motion_estimator_qhd,excepted_endpoints,14274
motion_estimator_qhd,exceptions,18
motion_estimator_qhd,hold_slack_ns,0.080862
motion_estimator_qhd,max_delays_ns,96.667
motion_estimator_qhd,multicycles,3
motion_estimator_qhd,period_ns,6.667
motion_estimator_qhd,power_mw,144.546
motion_estimator_qhd,qhd_frames_per_s,50.8291
motion_estimator_qhd,setup_slack_ns,0.166567
motion_estimator_qhd,synth_cells,13934
motion_estimator_qhd,timed_endpoints,45402
motion_estimator_qhd,wire_length_um,3.66665e+06
