name,figure,value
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
