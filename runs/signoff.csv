name,figure,value
rosefinch,bench_cycles,60097
rosefinch,bench_mpixels_per_s,16.251
rosefinch,cell_area_um2,525018
rosefinch,core_area_um2,2.09195e+06
rosefinch,die_area_um2,2.1621e+06
rosefinch,excepted_endpoints,10694
rosefinch,exceptions,10
rosefinch,hold_slack_ns,0.092544
rosefinch,max_delays_ns,32.692
rosefinch,period_ns,7.692
rosefinch,power_mw,35.7731
rosefinch,setup_slack_ns,0.348074
rosefinch,synth_cells,22003
rosefinch,timed_endpoints,27976
rosefinch,wire_length_um,1.94554e+06
rosefinch_2k,bench_cycles,117440
rosefinch_2k,bench_mpixels_per_s,16.251
rosefinch_2k,cell_area_um2,533708
rosefinch_2k,core_area_um2,2.38811e+06
rosefinch_2k,die_area_um2,2.463e+06
rosefinch_2k,excepted_endpoints,10726
rosefinch_2k,exceptions,10
rosefinch_2k,hold_slack_ns,0.090022
rosefinch_2k,max_delays_ns,32.692
rosefinch_2k,period_ns,7.692
rosefinch_2k,power_mw,39.2988
rosefinch_2k,setup_slack_ns,0.302045
rosefinch_2k,synth_cells,22187
rosefinch_2k,timed_endpoints,28887
rosefinch_2k,wire_length_um,2.08838e+06
rosefinch_2k_row,cell_area_um2,10294.9
rosefinch_2k_row,core_area_um2,1.01916e+07
rosefinch_2k_row,die_area_um2,1.0225e+07
rosefinch_2k_row,excepted_endpoints,64
rosefinch_2k_row,exceptions,6
rosefinch_2k_row,hold_slack_ns,0.160323
rosefinch_2k_row,max_delays_ns,25
rosefinch_2k_row,period_ns,7.692
rosefinch_2k_row,power_mw,157.644
rosefinch_2k_row,setup_slack_ns,2.22946
rosefinch_2k_row,synth_cells,0
rosefinch_2k_row,timed_endpoints,2000
rosefinch_2k_row,wire_length_um,52676.6
rosefinch_row,cell_area_um2,10347.5
rosefinch_row,core_area_um2,8.9668e+06
rosefinch_row,die_area_um2,8.99809e+06
rosefinch_row,excepted_endpoints,64
rosefinch_row,exceptions,6
rosefinch_row,hold_slack_ns,0.166518
rosefinch_row,max_delays_ns,25
rosefinch_row,period_ns,7.692
rosefinch_row,power_mw,143.557
rosefinch_row,setup_slack_ns,1.76318
rosefinch_row,synth_cells,0
rosefinch_row,timed_endpoints,2000
rosefinch_row,wire_length_um,52304.8
