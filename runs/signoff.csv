name,figure,value
rosefinch,bench_cycles,60097
rosefinch,bench_mpixels_per_s,16.251
rosefinch,cell_area_um2,521743
rosefinch,core_area_um2,2.09195e+06
rosefinch,die_area_um2,2.1621e+06
rosefinch,excepted_endpoints,10676
rosefinch,exceptions,10
rosefinch,hold_slack_ns,0.098985
rosefinch,max_delays_ns,32.692
rosefinch,period_ns,7.692
rosefinch,power_mw,36.0472
rosefinch,setup_slack_ns,0.394222
rosefinch,synth_cells,21918
rosefinch,timed_endpoints,27935
rosefinch,wire_length_um,2.01705e+06
rosefinch_2k,bench_cycles,117440
rosefinch_2k,bench_mpixels_per_s,16.251
rosefinch_2k,cell_area_um2,533784
rosefinch_2k,core_area_um2,2.38811e+06
rosefinch_2k,die_area_um2,2.463e+06
rosefinch_2k,excepted_endpoints,10716
rosefinch_2k,exceptions,10
rosefinch_2k,hold_slack_ns,0.100596
rosefinch_2k,max_delays_ns,32.692
rosefinch_2k,period_ns,7.692
rosefinch_2k,power_mw,39.2141
rosefinch_2k,setup_slack_ns,0.383931
rosefinch_2k,synth_cells,22170
rosefinch_2k,timed_endpoints,28854
rosefinch_2k,wire_length_um,2.11978e+06
rosefinch_2k_row,cell_area_um2,10245.9
rosefinch_2k_row,core_area_um2,1.01916e+07
rosefinch_2k_row,die_area_um2,1.0225e+07
rosefinch_2k_row,excepted_endpoints,64
rosefinch_2k_row,exceptions,6
rosefinch_2k_row,hold_slack_ns,0.153226
rosefinch_2k_row,max_delays_ns,25
rosefinch_2k_row,period_ns,7.692
rosefinch_2k_row,power_mw,157.303
rosefinch_2k_row,setup_slack_ns,2.13843
rosefinch_2k_row,synth_cells,0
rosefinch_2k_row,timed_endpoints,2000
rosefinch_2k_row,wire_length_um,52639.4
rosefinch_row,cell_area_um2,12486.7
rosefinch_row,core_area_um2,8.9668e+06
rosefinch_row,die_area_um2,8.99809e+06
rosefinch_row,excepted_endpoints,64
rosefinch_row,exceptions,6
rosefinch_row,hold_slack_ns,0.155827
rosefinch_row,max_delays_ns,25
rosefinch_row,period_ns,7.692
rosefinch_row,power_mw,144.739
rosefinch_row,setup_slack_ns,2.23447
rosefinch_row,synth_cells,0
rosefinch_row,timed_endpoints,2000
rosefinch_row,wire_length_um,52776.3
