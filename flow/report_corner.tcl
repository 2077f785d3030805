# Timing of the routed design at one corner

foreach name {CORNER LIB_FILES ODB_FILE SPEF_FILE SDC_FILE SIGNOFF_MODE REPORT_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "report_corner: $name is not set"
  }
}
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)

# Read the constraints behind the built tree, then the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Write the summary and the worst paths
set corner $::env(CORNER)
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
set line [format "%-5s %-6s setup WNS %7.3f ns  TNS %8.3f ns  hold WNS %7.3f ns" \
  $corner $::env(SIGNOFF_MODE) [expr {$setup / 1e-9}] [expr {$tns / 1e-9}] [expr {$hold / 1e-9}]]
set channel [open $::env(REPORT_FILE) w]
puts $channel $line
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $::env(REPORT_FILE)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORT_FILE)
puts "report_corner: $line"
