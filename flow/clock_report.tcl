# Clock insertion delay and skew

# Read the layout at one corner. DEF_FILE with LEF_FILES serves every
# tool, ODB_FILE the tool that wrote it.
foreach name {CORNER LIB_FILES SDC_FILE SIGNOFF_MODE REPORT_FILE CLOCK_MAX_INSERTION_NS CLOCK_MAX_SKEW_NS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "clock_report: $name is not set"
  }
}
set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
if {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) ne ""} {
  read_db $::env(ODB_FILE)
  set layout $::env(ODB_FILE)
} else {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(DEF_FILE)
  set layout $::env(DEF_FILE)
}
set block [ord::get_db_block]

# Read the constraints as sign-off does, behind a built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the wires of a routed layout, else estimate them from the places
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # Write the extraction and read it back, so that the timer sees it
  set spef [file rootname $::env(REPORT_FILE)].spef
  write_spef $spef
  read_spef $spef
  set wires "extracted"

  # Stop if a net of a clock tree is left without its wires
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "clock_report: cannot read the parasitic annotation report"
  }
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [sta::is_clock $pin]} {
      error "clock_report: the clock net of $name has no extracted wires"
    }
  }
  puts "clock_report: $unannotated drivers without wires, none in a clock tree"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
puts "clock_report: $layout at $corner, wires $wires"

# Collect the clock pins of the registers and the SRAMs
proc clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$::block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    lappend pins $pin
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Measure the late arrival of the rising edge at each pin, clock by clock
set latency [dict create]
set missing 0
foreach pin [clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "clock_report: [get_full_name $pin] has [llength $clocks] clocks"
    incr missing
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    puts "clock_report: no arrival at [get_full_name $pin]"
    incr missing
    continue
  }
  set arrival [expr {[$path arrival] / 1e-9}]
  dict set latency [get_full_name [lindex $clocks 0]] [get_full_name $pin] $arrival
}

# Report each clock and hold it to the limits
set limit_insertion $::env(CLOCK_MAX_INSERTION_NS)
set limit_skew $::env(CLOCK_MAX_SKEW_NS)
set failures $missing
set lines [list "# $corner, wires $wires, limits: insertion $limit_insertion ns, skew $limit_skew ns" \
  [format "%-8s %-6s %6s %9s %9s %9s %9s  %s" corner clock pins min_ns max_ns skew_ns mean_ns verdict]]
foreach clock [lsort [dict keys $latency]] {
  set pins [dict get $latency $clock]
  set ranked [lsort -real -stride 2 -index 1 $pins]
  lassign [lrange $ranked 0 1] early_pin early
  lassign [lrange $ranked end-1 end] late_pin late
  set skew [expr {$late - $early}]
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set verdict pass
  if {$late > $limit_insertion || $skew > $limit_skew} {
    set verdict FAIL
    incr failures
  }
  lappend lines [format "%-8s %-6s %6d %9.3f %9.3f %9.3f %9.3f  %s" \
    $corner $clock [dict size $pins] $early $late $skew $mean $verdict]
  lappend lines "#   earliest $early_pin, latest $late_pin"
}
if {![dict size $latency]} {
  lappend lines "# no clock pin found"
  incr failures
}
if {$missing} {
  lappend lines "# $missing clock pins without a single clock arrival"
}

set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$failures} {
  error "clock_report: $failures failures at $corner"
}
puts "clock_report: $corner within the limits"
