# Setup slack at each register's data pin, for the spare mapping of an ECO

foreach name {LIB_FILES ODB_FILE SDC_FILE SPEF_FILE OUTPUT_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "endpoint_slack: $name is not set"
  }
}
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)

# Read the constraints behind the built tree, with the sign-off's derates
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_spef $::env(SPEF_FILE)

# Write one line a register: its instance and its worst setup slack in ns
set channel [open $::env(OUTPUT_FILE) w]
puts $channel "# Setup slack at each register's D pin of the base, at clk $::env(CLK_PERIOD_NS) ns, slow, mode func"
puts $channel "# written by flow/endpoint_slack.tcl (make eco-endpoint-slack)"
set count 0
foreach pin [get_pins -hierarchical */D] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} { continue }
  puts $channel [format "%s %.3f" [get_full_name [get_property $pin instance]] $slack]
  incr count
}
close $channel
puts "endpoint_slack: $count registers written to $::env(OUTPUT_FILE)"
