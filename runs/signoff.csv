name,figure,value
rosefinch,bench_cycles,60097
rosefinch,bench_mpixels_per_s,16.251
rosefinch,cell_area_um2,523763
rosefinch,core_area_um2,2.09195e+06
rosefinch,die_area_um2,2.1621e+06
rosefinch,excepted_endpoints,10644
rosefinch,exceptions,10
rosefinch,hold_slack_ns,0.100859
rosefinch,max_delays_ns,32.692
rosefinch,period_ns,7.692
rosefinch,power_mw,37.9794
rosefinch,setup_slack_ns,0.175591
rosefinch,synth_cells,21871
rosefinch,timed_endpoints,27875
rosefinch,wire_length_um,1.93377e+06
rosefinch_row,cell_area_um2,10236.8
rosefinch_row,core_area_um2,8.9668e+06
rosefinch_row,die_area_um2,8.99809e+06
rosefinch_row,excepted_endpoints,64
rosefinch_row,exceptions,6
rosefinch_row,hold_slack_ns,0.175489
rosefinch_row,max_delays_ns,25
rosefinch_row,period_ns,7.692
rosefinch_row,power_mw,152.355
rosefinch_row,setup_slack_ns,1.76232
rosefinch_row,synth_cells,0
rosefinch_row,timed_endpoints,2000
rosefinch_row,wire_length_um,52174.2
