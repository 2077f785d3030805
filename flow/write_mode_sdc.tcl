# Constraints of one mode, written out

foreach name {SDC_STAGE LIB_FILES ODB_FILE SPEF_FILE MODE_SDC_FILE SLACK_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "write_mode_sdc: $name is not set"
  }
}
set stage $::env(SDC_STAGE)
if {$stage ni {write check}} {
  error "write_mode_sdc: unknown stage '$stage' (write or check)"
}

# Read the routed layout and its extracted wires at one corner
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Read the constraints
# Stage write reads the project's SDC behind the built tree and after the
# wires, as sign-off does, so that the port budgets count from a register
# chosen on extracted delays. Stage check reads the written file alone, with
# no mode variable and no helper, to show that it stands by itself.
if {$stage eq "write"} {
  foreach name {SDC_FILE SIGNOFF_MODE} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "write_mode_sdc: $name is not set"
    }
  }
  set mode $::env(SIGNOFF_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  unset -nocomplain ::env(SIGNOFF_MODE) ::SIGNOFF_MODE ::clock_tree_built
  read_sdc $::env(MODE_SDC_FILE)
}

# Read the wires again, since the timer keeps each net's reduced model from
# before the loads of the SDC
read_spef $::env(SPEF_FILE)

# Measure the worst slacks
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "write_mode_sdc: %s, setup WNS %.4f ns, hold WNS %.4f ns" $stage $setup $hold]

# Write the mode's constraints and the slacks they gave
if {$stage eq "write"} {
  write_sdc -no_timestamp -digits 6 $::env(MODE_SDC_FILE)
  if {![file exists $::env(MODE_SDC_FILE)] || [file size $::env(MODE_SDC_FILE)] == 0} {
    error "write_mode_sdc: $::env(MODE_SDC_FILE) was not written"
  }
  set channel [open $::env(SLACK_FILE) w]
  puts $channel [format "%s %.6f %.6f" $mode $setup $hold]
  close $channel
  puts "write_mode_sdc: wrote $::env(MODE_SDC_FILE) for mode $mode"
} else {
  # Compare with the slacks of the project's constraints, to 1 ps
  set channel [open $::env(SLACK_FILE) r]
  set fields [split [string trim [read $channel]]]
  close $channel
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
      || ![string is double -strict [lindex $fields 2]]} {
    error "write_mode_sdc: cannot read $::env(SLACK_FILE)"
  }
  lassign $fields mode reference_setup reference_hold
  set failures 0
  foreach check {setup hold} reference [list $reference_setup $reference_hold] measured [list $setup $hold] {
    set difference [expr {abs($measured - $reference) * 1000}]
    set verdict PASS
    if {$difference > 1.0} {
      set verdict FAIL
      incr failures
    }
    puts [format "write_mode_sdc: %s %s WNS %.4f ns, project's constraints %.4f ns, %.2f ps apart, %s" \
      $mode $check $measured $reference $difference $verdict]
  }
  if {$failures} {
    error "write_mode_sdc: $::env(MODE_SDC_FILE) times $mode differently"
  }
  puts "write_mode_sdc: $::env(MODE_SDC_FILE) times $mode as the project's constraints do"
}
