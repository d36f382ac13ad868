name,figure,value
rosefinch,bench_cycles,60047
rosefinch,bench_mpixels_per_s,14.376
rosefinch,cell_area_um2,483911
rosefinch,core_area_um2,2.04414e+06
rosefinch,die_area_um2,2.11347e+06
rosefinch,excepted_endpoints,9742
rosefinch,exceptions,10
rosefinch,hold_slack_ns,0.038648
rosefinch,max_delays_ns,33.695
rosefinch,period_ns,8.695
rosefinch,power_mw,33.4109
rosefinch,setup_slack_ns,0.698279
rosefinch,synth_cells,20242
rosefinch,timed_endpoints,24690
rosefinch,wire_length_um,1.58306e+06
rosefinch_row,cell_area_um2,10621.5
rosefinch_row,core_area_um2,8.76866e+06
rosefinch_row,die_area_um2,8.79961e+06
rosefinch_row,excepted_endpoints,64
rosefinch_row,exceptions,6
rosefinch_row,hold_slack_ns,0.148733
rosefinch_row,max_delays_ns,25
rosefinch_row,period_ns,8.695
rosefinch_row,power_mw,134.057
rosefinch_row,setup_slack_ns,2.77163
rosefinch_row,synth_cells,0
rosefinch_row,timed_endpoints,2000
rosefinch_row,wire_length_um,50496.3
