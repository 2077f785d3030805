# Timing of the ECO'd layout on the base's sign-off parasitics

foreach name {CORNER LIB_FILES ODB_FILE SDC_FILE SIGNOFF_MODE BASE_SPEF_FILE RCX_CORNER_RULES TECH_LEF
              RC_CAP_SCALE TOUCHED_NETS REPORT_FILE WORK_DIR FLOW_SCRIPTS_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "eco_timing: $name is not set"
  }
}
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
set corner $::env(CORNER)

# Read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Extract the routed wires with the technology's via resistances, at the
# corner's capacitance
source [file join $::env(FLOW_SCRIPTS_DIR) rc_corners.tcl]
set_via_resistances $::env(TECH_LEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_CORNER_RULES)
set nominal [file join $::env(WORK_DIR) eco_${corner}_nominal.spef]
set scaled [file join $::env(WORK_DIR) eco_${corner}.spef]
write_spef $nominal
write_scaled_spef $nominal $scaled $::env(RC_CAP_SCALE)

# Every net that the patch left alone then takes the base's sign-off
# parasitics, read last so that they replace the extraction. The touched
# nets keep the extraction.
read_spef $scaled
read_spef $::env(BASE_SPEF_FILE)

# Write the summary, the worst paths, and the worst path through each
# touched net
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
set line [format "%-5s %-6s setup WNS %7.3f ns  TNS %8.3f ns  hold WNS %7.3f ns" \
  $corner $::env(SIGNOFF_MODE) [expr {$setup / 1e-9}] [expr {$tns / 1e-9}] [expr {$hold / 1e-9}]]
set channel [open $::env(REPORT_FILE) w]
puts $channel $line
close $channel
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $::env(REPORT_FILE)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $::env(REPORT_FILE)

set channel [open $::env(TOUCHED_NETS)]
set touched [split [string trim [read $channel]] "\n"]
close $channel
set through {}
foreach name $touched {
  set net [get_nets -quiet $name]
  if {$net eq ""} continue
  set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $pins]} continue
  foreach check {max min} {
    set paths [find_timing_paths -through $pins -path_delay $check -group_path_count 1]
    foreach path $paths {
      lappend through [list $name $check [expr {[$path slack] / 1e-9}]]
    }
  }
}
set channel [open $::env(REPORT_FILE) a]
puts $channel "\nWorst slack through each touched net"
foreach entry [lsort -real -index 2 $through] {
  puts $channel [format "%-60s %-3s %7.3f ns" {*}$entry]
}
close $channel
puts "eco_timing: $line"
puts "eco_timing: [llength $through] checks through [llength $touched] touched nets"
