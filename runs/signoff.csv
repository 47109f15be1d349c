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
candidate_scorer,power_mw,24.1979
candidate_scorer,setup_slack_ns,0.742532
candidate_scorer,synth_cells,18207
candidate_scorer,timed_endpoints,26100
candidate_scorer,wire_length_um,1.33014e+06
