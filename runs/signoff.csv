name,figure,value
kippen_pcd,bench_range_line_cycles,2400
kippen_pcd,bench_report_latency_cycles,10980
kippen_pcd,cell_area_um2,581599
kippen_pcd,core_area_um2,2.65574e+06
kippen_pcd,die_area_um2,2.69703e+06
kippen_pcd,excepted_endpoints,3402
kippen_pcd,exceptions,16
kippen_pcd,hold_slack_ns,0.066052
kippen_pcd,max_delays_ns,48.51
kippen_pcd,period_ns,8.51
kippen_pcd,power_mw,30.482
kippen_pcd,setup_slack_ns,0.862923
kippen_pcd,synth_cells,27212
kippen_pcd,timed_endpoints,25008
kippen_pcd,wire_length_um,2.33916e+06
