name,figure,value
rosefinch,bench_cycles,60097
rosefinch,bench_mpixels_per_s,16.251
rosefinch,cell_area_um2,494878
rosefinch,core_area_um2,2.04414e+06
rosefinch,die_area_um2,2.11347e+06
rosefinch,excepted_endpoints,9734
rosefinch,exceptions,10
rosefinch,hold_slack_ns,0.090202
rosefinch,max_delays_ns,32.692
rosefinch,period_ns,7.692
rosefinch,power_mw,37.6748
rosefinch,setup_slack_ns,0.232334
rosefinch,synth_cells,20405
rosefinch,timed_endpoints,24640
rosefinch,wire_length_um,1.64119e+06
rosefinch_row,cell_area_um2,10294.9
rosefinch_row,core_area_um2,8.76866e+06
rosefinch_row,die_area_um2,8.79961e+06
rosefinch_row,excepted_endpoints,64
rosefinch_row,exceptions,6
rosefinch_row,hold_slack_ns,0.170041
rosefinch_row,max_delays_ns,25
rosefinch_row,period_ns,7.692
rosefinch_row,power_mw,151.139
rosefinch_row,setup_slack_ns,1.96039
rosefinch_row,synth_cells,0
rosefinch_row,timed_endpoints,2000
rosefinch_row,wire_length_um,51334.6
