name,figure,value
sawyer_ransac,bench_batch_cycles,517.4
sawyer_ransac,cell_area_um2,9468.81
sawyer_ransac,core_area_um2,22941.6
sawyer_ransac,die_area_um2,85990.7
sawyer_ransac,excepted_endpoints,8
sawyer_ransac,exceptions,8
sawyer_ransac,hold_slack_ns,0.009679
sawyer_ransac,max_delays_ns,11
sawyer_ransac,period_ns,1
sawyer_ransac,power_mw,60.2248
sawyer_ransac,setup_slack_ns,0.02982
sawyer_ransac,synth_cells,43212
sawyer_ransac,timed_endpoints,47508
sawyer_ransac,wire_length_um,653829
sawyer_score,bench_batch_cycles,517.4
sawyer_score,cell_area_um2,4260.07
sawyer_score,core_area_um2,12975.7
sawyer_score,die_area_um2,13585.6
sawyer_score,excepted_endpoints,0
sawyer_score,exceptions,4
sawyer_score,hold_slack_ns,0.010299
sawyer_score,period_ns,1
sawyer_score,power_mw,10.0252
sawyer_score,setup_slack_ns,0.018739
sawyer_score,synth_cells,24559
sawyer_score,timed_endpoints,15970
sawyer_score,wire_length_um,192659
