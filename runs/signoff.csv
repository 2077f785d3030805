name,figure,value
kippen_pcd,bench_range_line_cycles,2400
kippen_pcd,bench_report_latency_cycles,10980
kippen_pcd,cell_area_um2,593673
kippen_pcd,core_area_um2,2.65574e+06
kippen_pcd,die_area_um2,2.69703e+06
kippen_pcd,excepted_endpoints,3416
kippen_pcd,exceptions,16
kippen_pcd,hold_slack_ns,0.118221
kippen_pcd,max_delays_ns,48.51
kippen_pcd,period_ns,8.51
kippen_pcd,power_mw,23.5625
kippen_pcd,setup_slack_ns,1.4172
kippen_pcd,synth_cells,26889
kippen_pcd,timed_endpoints,25146
kippen_pcd,wire_length_um,2.30213e+06
kippen_pcd_135,bench_range_line_cycles,2400
kippen_pcd_135,bench_report_latency_cycles,10980
kippen_pcd_135,cell_area_um2,593673
kippen_pcd_135,core_area_um2,2.65574e+06
kippen_pcd_135,die_area_um2,2.69703e+06
kippen_pcd_135,excepted_endpoints,3416
kippen_pcd_135,exceptions,16
kippen_pcd_135,hold_slack_ns,0.118221
kippen_pcd_135,max_delays_ns,47.4
kippen_pcd_135,period_ns,7.4
kippen_pcd_135,power_mw,26.6854
kippen_pcd_135,setup_slack_ns,0.307202
kippen_pcd_135,synth_cells,26889
kippen_pcd_135,timed_endpoints,25146
kippen_pcd_135,wire_length_um,2.30213e+06
kippen_pcd_eco,bench_range_line_cycles,2400
kippen_pcd_eco,bench_report_latency_cycles,10980
kippen_pcd_eco,cell_area_um2,593673
kippen_pcd_eco,core_area_um2,2.65574e+06
kippen_pcd_eco,die_area_um2,2.69703e+06
kippen_pcd_eco,excepted_endpoints,3436
kippen_pcd_eco,exceptions,16
kippen_pcd_eco,hold_slack_ns,0.118279
kippen_pcd_eco,max_delays_ns,48.51
kippen_pcd_eco,period_ns,8.51
kippen_pcd_eco,power_mw,23.6159
kippen_pcd_eco,setup_slack_ns,0.536136
kippen_pcd_eco,synth_cells,27051
kippen_pcd_eco,timed_endpoints,25186
kippen_pcd_eco,wire_length_um,2.33489e+06
kippen_pcd_eco_135,bench_range_line_cycles,2400
kippen_pcd_eco_135,bench_report_latency_cycles,10980
kippen_pcd_eco_135,cell_area_um2,593673
kippen_pcd_eco_135,core_area_um2,2.65574e+06
kippen_pcd_eco_135,die_area_um2,2.69703e+06
kippen_pcd_eco_135,excepted_endpoints,3436
kippen_pcd_eco_135,exceptions,16
kippen_pcd_eco_135,hold_slack_ns,0.118279
kippen_pcd_eco_135,max_delays_ns,47.4
kippen_pcd_eco_135,period_ns,7.4
kippen_pcd_eco_135,power_mw,26.7458
kippen_pcd_eco_135,setup_slack_ns,-0.573863
kippen_pcd_eco_135,synth_cells,27051
kippen_pcd_eco_135,timed_endpoints,25186
kippen_pcd_eco_135,wire_length_um,2.33489e+06
