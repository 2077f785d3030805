# Timing of a placed stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb 2_floorplan.sdc
estimate_parasitics -placement

# Write the slow corner's setup paths and the fast corner's hold paths
set report [file join $::env(REPORTS_DIR) $stage.timing.rpt]
puts "report_placed: $stage into $report"
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -unique_paths_to_endpoint \
  -fields {slew capacitance fanout} -format full_clock_expanded > $report
report_checks -path_delay min -scenes fast -group_path_count 5 \
  -format full_clock_expanded >> $report
report_checks -path_delay max -scenes slow -group_path_count 200 -sort_by_slack -unique_paths_to_endpoint \
  -format end > [file join $::env(REPORTS_DIR) $stage.endpoints.rpt]

# Summarize
set summary [file join $::env(REPORTS_DIR) $stage.summary.rpt]
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
set channel [open $summary]
puts [read $channel]
close $channel
