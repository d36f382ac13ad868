name,figure,value
rosefinch,bench_cycles,60047
rosefinch,bench_mpixels_per_s,14.376
rosefinch,cell_area_um2,491938
rosefinch,core_area_um2,2.04414e+06
rosefinch,die_area_um2,2.11347e+06
rosefinch,excepted_endpoints,9810
rosefinch,exceptions,10
rosefinch,hold_slack_ns,0.106185
rosefinch,max_delays_ns,33.695
rosefinch,period_ns,8.695
rosefinch,power_mw,33.8217
rosefinch,setup_slack_ns,0.987766
rosefinch,synth_cells,20280
rosefinch,timed_endpoints,24860
rosefinch,wire_length_um,1.60522e+06
rosefinch_eco,bench_cycles,60047
rosefinch_eco,bench_mpixels_per_s,14.376
rosefinch_eco,cell_area_um2,491938
rosefinch_eco,core_area_um2,2.04414e+06
rosefinch_eco,die_area_um2,2.11347e+06
rosefinch_eco,excepted_endpoints,9810
rosefinch_eco,exceptions,10
rosefinch_eco,hold_slack_ns,0.106185
rosefinch_eco,max_delays_ns,33.695
rosefinch_eco,period_ns,8.695
rosefinch_eco,power_mw,33.829
rosefinch_eco,setup_slack_ns,0.987766
rosefinch_eco,synth_cells,20280
rosefinch_eco,timed_endpoints,24864
rosefinch_eco,wire_length_um,1.60619e+06
rosefinch_row,cell_area_um2,10592.5
rosefinch_row,core_area_um2,8.76866e+06
rosefinch_row,die_area_um2,8.79961e+06
rosefinch_row,excepted_endpoints,64
rosefinch_row,exceptions,6
rosefinch_row,hold_slack_ns,0.127156
rosefinch_row,max_delays_ns,25
rosefinch_row,period_ns,8.695
rosefinch_row,power_mw,135.708
rosefinch_row,setup_slack_ns,3.13003
rosefinch_row,synth_cells,0
rosefinch_row,timed_endpoints,2000
rosefinch_row,wire_length_um,51628.8
rosefinch_row_eco,cell_area_um2,10592.5
rosefinch_row_eco,core_area_um2,8.76866e+06
rosefinch_row_eco,die_area_um2,8.79961e+06
rosefinch_row_eco,excepted_endpoints,64
rosefinch_row_eco,exceptions,6
rosefinch_row_eco,hold_slack_ns,0.12717
rosefinch_row_eco,max_delays_ns,25
rosefinch_row_eco,period_ns,8.695
rosefinch_row_eco,power_mw,135.737
rosefinch_row_eco,setup_slack_ns,3.13003
rosefinch_row_eco,synth_cells,0
rosefinch_row_eco,timed_endpoints,2000
rosefinch_row_eco,wire_length_um,51628.8
