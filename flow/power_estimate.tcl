# Power estimate on the workload's activity

foreach name {LIB_FILES SDC_FILE SIGNOFF_MODE PLATFORM_DIR ACTIVITY_FILE ACTIVITY_SCOPE REPORT_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "power_estimate: $name is not set"
  }
}

# Read the layout at the typical corner. DEF_FILE with LEF_FILES serves
# every tool, ODB_FILE the tool that wrote it.
set from_def [expr {[info exists ::env(DEF_FILE)] && $::env(DEF_FILE) ne ""}]
if {$from_def} {
  set layout $::env(DEF_FILE)
  set inputs [concat $layout $::env(LEF_FILES)]
} elseif {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) ne ""} {
  set layout $::env(ODB_FILE)
  set inputs $layout
} else {
  error "power_estimate: ODB_FILE or DEF_FILE is not set"
}
foreach file [concat $inputs $::env(LIB_FILES) $::env(SDC_FILE) $::env(ACTIVITY_FILE)] {
  if {![file readable $file]} {
    error "power_estimate: $file is missing"
  }
}
foreach lib $::env(LIB_FILES) { read_liberty $lib }
if {$from_def} {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $layout
} else {
  read_db $layout
}

# Propagate the clocks through the tree once it is built. A placed layout
# has none, so its clocks stay ideal and its clock group holds the clock
# gates alone.
set tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_FILE)
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set clocks "propagated through the tree"
} else {
  set clocks "ideal, no tree at this stage"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate the wires from the places, or read an extraction
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set wires "read from $::env(SPEF_FILE)"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
puts "power_estimate: $layout, wires $wires"

# Annotate the ports
set scope $::env(ACTIVITY_SCOPE)
read_saif -scope $scope $::env(ACTIVITY_FILE)

# Take the period of the fastest clock, which set_power_activity -activity
# counts in
set clock_period Inf
foreach clock [all_clocks] {
  set clock_period [expr {min($clock_period, [get_property $clock period] * 1e-9)}]
}

# Collect every net of the scope by its flat name (u_rtu0.sum_q[3]).
# read_saif matches a net only to a pin of the same hierarchy, and the
# netlist is flat, so the inner nets are matched below.
set duration 0
set timescale 1e-9
set path {}
set in_scope 0
set in_nets 0
set saif [dict create]
set stream [open $::env(ACTIVITY_FILE)]
while {[gets $stream line] >= 0} {
  set line [string trim $line]

  if {[regexp {^\(DURATION\s+(\d+)} $line -> duration]} {
    continue
  }
  if {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)} $line -> multiplier unit]} {
    set timescale [expr {$multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
    continue
  }
  if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend path [regsub -all {\\(.)} $name {\1}]
    if {!$in_scope && [join $path /] eq $scope} {
      set in_scope [llength $path]
    }
    continue
  }
  if {$line eq "(NET"} {
    set in_nets 1
    continue
  }
  if {$line eq ")"} {
    if {$in_nets} {
      set in_nets 0
    } else {
      if {$in_scope && [llength $path] == $in_scope} {
        set in_scope 0
      }
      set path [lrange $path 0 end-1]
    }
    continue
  }
  if {!$in_nets || !$in_scope} {
    continue
  }
  if {![regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> name t0 t1 tc]} {
    error "power_estimate: cannot read the SAIF line '$line'"
  }
  if {$duration == 0} {
    error "power_estimate: the SAIF has no duration ahead of its nets"
  }
  set name [regsub -all {\\(.)} $name {\1}]
  set instance [join [lrange $path $in_scope end] .]
  set flat [expr {$instance eq "" ? $name : "$instance.$name"}]
  set activity [expr {$tc * $clock_period / ($duration * $timescale)}]
  set duty [expr {double($t1) / $duration}]
  dict set saif $flat [list $instance $name $activity $duty]
}
close $stream
if {![dict size $saif]} {
  error "power_estimate: scope $scope has no nets in $::env(ACTIVITY_FILE)"
}

# Give each net of the file to the pin that drives the net of that name.
# A named net that logic drives keeps its zero-delay activity too, which
# is closer than the timer's propagation. A leaf cell of the RTL (a clock
# gate or an SRAM macro) keeps its instance name, so its scope gives the
# activity of each of its pins.
set block [ord::get_db_block]
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [regsub -all {\\(.)} [$net getName] {\1}] 1
}
set cell_names [dict create]
foreach inst [$block getInsts] {
  dict set cell_names [regsub -all {\\(.)} [$inst getName] {\1}] 1
}
set annotated [dict create]
set nets_matched 0
dict for {flat entry} $saif {
  lassign $entry instance name activity duty
  if {[dict exists $net_names $flat]} {
    set pins [get_pins -quiet -of_objects [get_nets $flat] -filter "direction == output"]
  } elseif {[dict exists $cell_names $instance]} {
    set pins [get_pins -quiet $instance/$name]
  } else {
    continue
  }
  if {[llength $pins]} {
    incr nets_matched
  }
  foreach pin $pins {
    set_power_activity -pins $pin -activity $activity -duty $duty
    dict set annotated [get_full_name $pin] [list $activity $duty]
  }
}
puts "power_estimate: $nets_matched of [dict size $saif] nets of the SAIF found in the layout"

# Sort the cells into groups
proc group_of {cell} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match RM_* $master]} {
    return macro
  }
  if {$master eq "sg13g2_slgcp_1"} {
    return clock_gate
  }
  if {[string match clkbuf* $name] || [string match clkload* $name]} {
    return clock_tree
  }
  if {[dict exists $::registers $name]} {
    return sequential
  }
  return combinational
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set groups {sequential clock_tree clock_gate macro combinational}
foreach group $groups {
  set members($group) {}
}
foreach cell [get_cells *] {
  lappend members([group_of $cell]) $cell
}

# Match the remaining registers by instance name. Synthesis names each
# flip-flop after its RTL register with a suffix ($_DFF_PP0_), and a port
# buffer or an inverter may take over the register's net name. A register
# that resets to 1 is held inverted, with the RTL name on the inverter's
# output, so its own output gets the complement's duty.
set registers_by_name 0
foreach cell $members(sequential) {
  set rtl_name [regsub {\$_.*$} [regsub -all {\\(.)} [get_full_name $cell] {\1}] {}]
  if {![dict exists $saif $rtl_name]} {
    continue
  }
  lassign [dict get $saif $rtl_name] instance name activity duty
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[dict exists $annotated [get_full_name $pin]]} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if {[get_property [get_lib_cells -of_objects $load_cell] is_inverter]
          && [regsub -all {\\(.)} [get_full_name [get_nets -of_objects [get_pins -of_objects $load_cell -filter "direction == output"]]] {\1}] eq $rtl_name} {
        set duty [expr {1.0 - $duty}]
        break
      }
    }
    set_power_activity -pins $pin -activity $activity -duty $duty
    dict set annotated [get_full_name $pin] [list $activity $duty]
    incr registers_by_name
  }
}
puts "power_estimate: $registers_by_name register outputs matched by instance name"

# Give each gated clock's activity to the tree below its gate. The timer
# otherwise takes every clock pin to toggle with its clock.
set gated_pins 0
foreach gate $members(clock_gate) {
  set gate_name [get_full_name $gate]
  if {![dict exists $annotated $gate_name/GCLK]} {
    error "power_estimate: the SAIF gives no activity for $gate_name/GCLK"
  }
  lassign [dict get $annotated $gate_name/GCLK] activity duty
  set drivers [list [get_pins $gate_name/GCLK]]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set_power_activity -pins $load -activity $activity -duty $duty
        incr gated_pins
        set cell [get_cells -of_objects $load]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          set output [get_pins -of_objects $cell -filter "direction == output"]
          set_power_activity -pins $output -activity $activity -duty $duty
          incr gated_pins
          lappend next $output
        }
      }
    }
    set drivers $next
  }
}
puts "power_estimate: $gated_pins pins below the clock gates take their gate's activity"

# Count the annotated pins
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "power_estimate: cannot read the activity annotation report"
}
set pins_annotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count] && $source ne "unannotated"} {
    incr pins_annotated $count
  }
}
set register_outputs 0
set registers_annotated 0
foreach cell $members(sequential) {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    incr register_outputs
    if {[dict exists $annotated [get_full_name $pin]]} {
      incr registers_annotated
    }
  }
}
if {$registers_annotated == 0} {
  error "power_estimate: no register output has an activity from the SAIF"
}
puts [format "power_estimate: %d of %d register outputs annotated" $registers_annotated $register_outputs]

# Sum the power by group. The report is read back from text, so every
# cell of the group must appear in it. The group is named by its global
# variable because OpenROAD runs the captured body outside this scope.
set total 0.0
foreach group $groups {
  foreach kind {internal switching leakage total} {
    set power($group,$kind) 0.0
  }
  if {![llength $members($group)]} {
    continue
  }
  with_output_to_variable json { report_power -instances $::members($::group) -format json -digits 6 }
  foreach kind {internal switching leakage total} {
    set values [regexp -all -inline "\"$kind\": (\[-+0-9.eE\]+)" $json]
    if {[llength $values] != 2 * [llength $members($group)]} {
      error "power_estimate: the power report of group $group lists [expr {[llength $values] / 2}] of [llength $members($group)] cells"
    }
    foreach {match value} $values {
      set power($group,$kind) [expr {$power($group,$kind) + $value}]
    }
  }
  set total [expr {$total + $power($group,total)}]
}

# Check the groups against the design's own total
with_output_to_variable summary { report_power -digits 4 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $summary -> design_total]} {
  error "power_estimate: cannot read the total of the power report"
}
if {abs($total - $design_total) > 0.001 * $design_total} {
  error "power_estimate: the groups sum to $total W, the design to $design_total W"
}

# Write the report
set report [open $::env(REPORT_FILE) w]
puts $report "# Power estimate at the typical corner on the workload's activity"
puts $report "# layout    $layout"
puts $report "# wires     $wires"
puts $report "# clocks    $clocks"
puts $report "# activity  $::env(ACTIVITY_FILE) (scope $scope)"
puts $report [format "# pins annotated %d of %d (%.1f%%)" \
  $pins_annotated [expr {$pins_annotated + $unannotated}] [expr {100.0 * $pins_annotated / ($pins_annotated + $unannotated)}]]
puts $report [format "# register outputs annotated %d of %d (%.1f%%), %d of them by instance name" \
  $registers_annotated $register_outputs [expr {100.0 * $registers_annotated / $register_outputs}] $registers_by_name]
puts $report "# SAIF nets found in the layout $nets_matched of [dict size $saif]"
puts $report "# pins below clock gates $gated_pins"
puts $report ""
puts $report [format "%-14s %7s %10s %10s %10s %10s" group cells internal switching leakage total]
foreach group $groups {
  puts $report [format "%-14s %7d %10.3f %10.3f %10.4f %10.3f" $group [llength $members($group)] \
    [expr {$power($group,internal) * 1e3}] [expr {$power($group,switching) * 1e3}] \
    [expr {$power($group,leakage) * 1e3}] [expr {$power($group,total) * 1e3}]]
}
puts $report [format "%-14s %7s %10s %10s %10s %10.3f" total "" "" "" "" [expr {$total * 1e3}]]
puts $report "(mW)"
puts $report ""
puts $report $annotation
puts $report $summary
close $report
puts "power_estimate: total [format %.2f [expr {$total * 1e3}]] mW, wrote $::env(REPORT_FILE)"
