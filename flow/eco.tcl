# Post-route repair on extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set report_dir $::env(REPORTS_DIR)
set eco_report [file join $report_dir 5_4_eco.rpt]
set output [file join $::env(RESULTS_DIR) 5_4_eco.odb]

# Read the constraints behind the built tree
# Port delays count from the registers' mean clock arrival, which the SDC
# takes from the tree once ::clock_tree_built is set.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# Apply the sign-off's on-chip variation
set_timing_derate -early [expr {1.0 - $::env(ECO_DERATE_PERCENT) / 100.0}]
set_timing_derate -late [expr {1.0 + $::env(ECO_DERATE_PERCENT) / 100.0}]

# Extract the routed wires, and read them at each corner's capacitance
source [file join $::env(FLOW_SCRIPTS_DIR) rc_corners.tcl]
set_via_resistances $::env(TECH_LEF)
proc extract_wires {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_CORNER_RULES)
  set nominal [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $nominal
  foreach corner $::env(CORNERS) {
    set scaled [file join $::env(RESULTS_DIR) ${name}_$corner.spef]
    write_scaled_spef $nominal $scaled $::env(RC_CAP_SCALE_$corner)
    read_spef -corner $corner $scaled
  }
}

# Summarize timing and limits at every corner
proc eco_figures {} {
  set figures [dict create]
  foreach scene [sta::scenes] {
    set name [$scene name]
    dict set figures setup_$name [format %.3f [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
    dict set figures hold_$name [format %.3f [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  dict set figures cells [llength [[ord::get_db_block] getInsts]]
  return $figures
}

# Record each cell's master, place and nets
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

extract_wires 5_4_eco_before
set before [eco_figures]
puts "eco: before [dict get $before]"

# Repair limits, then setup and hold at every corner
set states_before [cell_states]
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS)

# Place new and resized cells, holding the others
set states_after [cell_states]
set changed {}
dict for {name state} $states_after {
  if {![dict exists $states_before $name] || [lindex [dict get $states_before $name] 0] ne [lindex $state 0]} {
    lappend changed $name
  }
}
set removed {}
dict for {name state} $states_before {
  if {![dict exists $states_after $name]} {
    lappend removed $name
  }
}
puts "eco: [llength $changed] cells new or resized, [llength $removed] removed"

set changes [open $eco_report w]
puts $changes "# Post-route repair: cells new, resized or removed"
foreach name $changed {
  set master_before [expr {[dict exists $states_before $name] ? [lindex [dict get $states_before $name] 0] : "-"}]
  puts $changes "changed $name $master_before [lindex [dict get $states_after $name] 0]"
}
foreach name $removed {
  puts $changes "removed $name [lindex [dict get $states_before $name] 0] -"
}

if {[llength $changed] == 0 && [llength $removed] == 0} {
  # Keep the routed database as it is
  global_route -end_incremental
  puts $changes "# no change: every corner met its margins on the extracted wires"
  close $changes
  file copy -force [file join $::env(RESULTS_DIR) 5_3_fillcell.odb] $output
  puts "eco: no change, wrote $output as a copy of 5_3_fillcell.odb"
  exit
}

set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take up the wires of every net whose pins changed or moved
set touched [dict create]
set states_placed [cell_states]
dict for {name state} $states_placed {
  if {![dict exists $states_before $name] || [lrange [dict get $states_before $name] 0 2] ne [lrange $state 0 2]} {
    foreach net [lindex $state 3] { dict set touched $net 1 }
  }
}
foreach name $removed {
  foreach net [lindex [dict get $states_before $name] 3] { dict set touched $net 1 }
}
set block [ord::get_db_block]
set unwired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: [dict size $touched] nets touched, $unwired wires taken up"
puts $changes "# [dict size $touched] nets touched, $unwired wires taken up"

# Route what changed
global_route -end_incremental
set route_args [list -output_drc [file join $report_dir 5_4_eco_drc.rpt] -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args {*}$::env(ECO_ROUTE_ARGS)

# Repair antennas that the new wires made
set rounds 0
while {[check_antennas -report_file [file join $report_dir 5_4_eco_antennas.log]] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args {*}$::env(ECO_ROUTE_ARGS)
  incr rounds
}
if {[check_antennas]} {
  error "eco: antenna violations remain after $rounds rounds"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill and connect again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result on new extraction
extract_wires 5_4_eco_after
set after [eco_figures]
puts "eco: after [dict get $after]"
puts $changes "# before [dict get $before]"
puts $changes "# after [dict get $after]"
close $changes
orfs_write_db $output
puts "eco: wrote $output"
