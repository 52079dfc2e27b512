name,figure,value
baghlan,bench_cycles_per_pixel,15.9935
baghlan,bench_lanes,2
baghlan,cell_area_um2,994153
baghlan,core_area_um2,5.43958e+06
baghlan,die_area_um2,9.35748e+06
baghlan,excepted_endpoints,1068
baghlan,exceptions,21
baghlan,hold_slack_ns,0.050362
baghlan,lane_cycles_per_pixel,31.987
baghlan,max_delays_ns,8.5
baghlan,period_ns,8.51
baghlan,power_mw,212.265
baghlan,setup_slack_ns,0.218793
baghlan,synth_cells,47956
baghlan,timed_endpoints,69856
baghlan,wire_length_um,3.51091e+06
