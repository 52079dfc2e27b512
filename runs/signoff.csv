name,figure,value
baghlan,cell_area_um2,975278
baghlan,core_area_um2,5.43958e+06
baghlan,die_area_um2,9.35748e+06
baghlan,hold_slack_ns,-0.09326
baghlan,period_ns,8.51
baghlan,power_mw,210.486
baghlan,setup_slack_ns,-0.844049
baghlan,synth_cells,46854
baghlan,wire_length_um,3.53972e+06
