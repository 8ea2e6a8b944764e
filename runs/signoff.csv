name,figure,value
sawyer_ransac,bench_batch_cycles,517.4
sawyer_ransac,cell_area_um2,8604.3
sawyer_ransac,core_area_um2,22916.8
sawyer_ransac,die_area_um2,86257.9
sawyer_ransac,excepted_endpoints,8
sawyer_ransac,exceptions,8
sawyer_ransac,hold_slack_ns,0.009879
sawyer_ransac,max_delays_ns,11
sawyer_ransac,period_ns,1
sawyer_ransac,power_mw,62.0267
sawyer_ransac,setup_slack_ns,0.023149
sawyer_ransac,synth_cells,43971
sawyer_ransac,timed_endpoints,39866
sawyer_ransac,wire_length_um,636785
sawyer_score,bench_batch_cycles,517.4
sawyer_score,cell_area_um2,4166.69
sawyer_score,core_area_um2,13035.5
sawyer_score,die_area_um2,13646
sawyer_score,excepted_endpoints,0
sawyer_score,exceptions,4
sawyer_score,hold_slack_ns,0.010967
sawyer_score,period_ns,1
sawyer_score,power_mw,10.5451
sawyer_score,setup_slack_ns,0.021254
sawyer_score,synth_cells,24867
sawyer_score,timed_endpoints,15970
sawyer_score,wire_length_um,181996
