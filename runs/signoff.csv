name,figure,value
sawyer_ransac,bench_batch_cycles,517.4
sawyer_ransac,cell_area_um2,9882.69
sawyer_ransac,core_area_um2,22916.8
sawyer_ransac,die_area_um2,86257.9
sawyer_ransac,excepted_endpoints,8
sawyer_ransac,exceptions,8
sawyer_ransac,hold_slack_ns,0.009993
sawyer_ransac,max_delays_ns,11.818
sawyer_ransac,period_ns,0.909
sawyer_ransac,power_mw,66.9169
sawyer_ransac,setup_slack_ns,0.017992
sawyer_ransac,synth_cells,45313
sawyer_ransac,timed_endpoints,46803
sawyer_ransac,wire_length_um,665969
sawyer_score,bench_batch_cycles,517.4
sawyer_score,cell_area_um2,4379.6
sawyer_score,core_area_um2,13035.5
sawyer_score,die_area_um2,13646
sawyer_score,excepted_endpoints,0
sawyer_score,exceptions,4
sawyer_score,hold_slack_ns,0.007953
sawyer_score,period_ns,0.909
sawyer_score,power_mw,11.0871
sawyer_score,setup_slack_ns,0.018755
sawyer_score,synth_cells,25784
sawyer_score,timed_endpoints,15696
sawyer_score,wire_length_um,188057
