name,figure,value
kippen_pcd,bench_range_line_cycles,2400
kippen_pcd,bench_report_latency_cycles,10980
kippen_pcd,cell_area_um2,596656
kippen_pcd,core_area_um2,2.65574e+06
kippen_pcd,die_area_um2,2.69703e+06
kippen_pcd,excepted_endpoints,3440
kippen_pcd,exceptions,16
kippen_pcd,hold_slack_ns,0.107791
kippen_pcd,max_delays_ns,48.51
kippen_pcd,period_ns,8.51
kippen_pcd,power_mw,23.5301
kippen_pcd,setup_slack_ns,1.27775
kippen_pcd,synth_cells,27093
kippen_pcd,timed_endpoints,25095
kippen_pcd,wire_length_um,2.34184e+06
kippen_pcd_135,bench_range_line_cycles,2400
kippen_pcd_135,bench_report_latency_cycles,10980
kippen_pcd_135,cell_area_um2,596656
kippen_pcd_135,core_area_um2,2.65574e+06
kippen_pcd_135,die_area_um2,2.69703e+06
kippen_pcd_135,excepted_endpoints,3440
kippen_pcd_135,exceptions,16
kippen_pcd_135,hold_slack_ns,0.107791
kippen_pcd_135,max_delays_ns,47.4
kippen_pcd_135,period_ns,7.4
kippen_pcd_135,power_mw,26.6451
kippen_pcd_135,setup_slack_ns,0.167747
kippen_pcd_135,synth_cells,27093
kippen_pcd_135,timed_endpoints,25095
kippen_pcd_135,wire_length_um,2.34184e+06
