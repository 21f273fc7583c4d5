name,figure,value
map_engine,cell_area_um2,5054.3
map_engine,core_area_um2,8440.6
map_engine,die_area_um2,8862.48
map_engine,excepted_endpoints,0
map_engine,exceptions,1
map_engine,hold_slack_ns,0.006207
map_engine,period_ns,0.889
map_engine,power_mw,7.89988
map_engine,setup_slack_ns,2e-06
map_engine,synth_cells,23027
map_engine,timed_endpoints,32388
map_engine,wire_length_um,125767
plane_part,cell_area_um2,2023.41
plane_part,core_area_um2,15454.3
plane_part,die_area_um2,15999.5
plane_part,excepted_endpoints,0
plane_part,exceptions,1
plane_part,hold_slack_ns,0.008431
plane_part,period_ns,0.889
plane_part,power_mw,68.4625
plane_part,setup_slack_ns,0.014161
plane_part,synth_cells,11032
plane_part,timed_endpoints,10694
plane_part,wire_length_um,101071
scan_converter,bench_steady_voxels_per_cycle,1
scan_converter,bench_voxels_per_cycle,0.964539
scan_converter,cell_area_um2,3199.16
scan_converter,core_area_um2,107897
scan_converter,die_area_um2,109350
scan_converter,excepted_endpoints,1033
scan_converter,exceptions,23
scan_converter,hold_slack_ns,0.004245
scan_converter,max_delays_ns,14.889
scan_converter,period_ns,8
scan_converter,power_mw,297.535
scan_converter,setup_slack_ns,0.032465
scan_converter,synth_cells,13268
scan_converter,timed_endpoints,29707
scan_converter,wire_length_um,235142
scan_converter-eco,bench_steady_voxels_per_cycle,1
scan_converter-eco,bench_voxels_per_cycle,0.964539
scan_converter-eco,cell_area_um2,3148.51
scan_converter-eco,core_area_um2,107897
scan_converter-eco,die_area_um2,109350
scan_converter-eco,excepted_endpoints,1033
scan_converter-eco,exceptions,23
scan_converter-eco,hold_slack_ns,0.004966
scan_converter-eco,max_delays_ns,14.889
scan_converter-eco,period_ns,8
scan_converter-eco,power_mw,289.271
scan_converter-eco,setup_slack_ns,0.033036
scan_converter-eco,synth_cells,13292
scan_converter-eco,timed_endpoints,29707
scan_converter-eco,wire_length_um,245714
