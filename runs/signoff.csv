name,figure,value
kippen_pcd,bench_range_line_cycles,2400
kippen_pcd,bench_report_latency_cycles,10980
kippen_pcd,cell_area_um2,595849
kippen_pcd,core_area_um2,2.65574e+06
kippen_pcd,die_area_um2,2.69703e+06
kippen_pcd,excepted_endpoints,3404
kippen_pcd,exceptions,16
kippen_pcd,hold_slack_ns,0.010361
kippen_pcd,max_delays_ns,48.51
kippen_pcd,period_ns,8.51
kippen_pcd,power_mw,23.5507
kippen_pcd,setup_slack_ns,1.0722
kippen_pcd,synth_cells,26855
kippen_pcd,timed_endpoints,25110
kippen_pcd,wire_length_um,2.27742e+06
kippen_pcd_eco,bench_range_line_cycles,2400
kippen_pcd_eco,bench_report_latency_cycles,10980
kippen_pcd_eco,cell_area_um2,595849
kippen_pcd_eco,core_area_um2,2.65574e+06
kippen_pcd_eco,die_area_um2,2.69703e+06
kippen_pcd_eco,excepted_endpoints,3416
kippen_pcd_eco,exceptions,16
kippen_pcd_eco,hold_slack_ns,0.011192
kippen_pcd_eco,max_delays_ns,48.51
kippen_pcd_eco,period_ns,8.51
kippen_pcd_eco,power_mw,23.559
kippen_pcd_eco,setup_slack_ns,1.0722
kippen_pcd_eco,synth_cells,26804
kippen_pcd_eco,timed_endpoints,25134
kippen_pcd_eco,wire_length_um,2.30134e+06
