# Setup paths of a routed layout sorted by class, at the clock period that
# CLK_PERIOD_NS gives (timer only; the layout is not changed)
#
# Each failing or near endpoint (slack below CLASS_SLACK_NS, default 0) is
# put into the first class that matches it:
#   macro_read     a path that starts at an SRAM macro's clock pin (read data)
#   macro_addr     ends at an SRAM's address pin
#   macro_enable   ends at an SRAM's MEN, WEN or REN pin
#   macro_data     ends at an SRAM's data or bit-mask pin
#   port_in        starts at a port
#   port_out       ends at a port
#   crossing       launched and captured by different clocks
#   multiply       starts or ends in a range unit's complex multiplier
#   doppler, cfar  starts or ends in the Doppler or CFAR unit
#   other          everything else
# The report gives, for each class, the number of endpoints, the worst slack,
# the five worst paths by start and end, and the full report of the worst.

foreach name {LIB_FILES ODB_FILE SPEF_FILE SDC_FILE SIGNOFF_MODE CLK_PERIOD_NS REPORT_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "path_classes: $name is not set"
  }
}
set limit_ns 0.0
if {[info exists ::env(CLASS_SLACK_NS)]} { set limit_ns $::env(CLASS_SLACK_NS) }

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

proc pin_name {pin} { sta::get_full_name $pin }
proc on_macro {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  set cell [[$pin instance] cell]
  return [string match RM_IHPSG13* [get_name $cell]]
}

proc classify {end} {
  set start_pin [sta::get_property $end startpoint]
  set end_pin [sta::get_property $end endpoint]
  set start [pin_name $start_pin]
  set stop [pin_name $end_pin]
  set launch [sta::get_property $end startpoint_clock]
  set capture [sta::get_property $end endpoint_clock]
  if {[on_macro $start_pin]} { return macro_read }
  if {[on_macro $end_pin]} {
    set port [lindex [split $stop /] end]
    if {[regexp {_ADDR} $port]} { return macro_addr }
    if {[regexp {_(MEN|WEN|REN)$} $port]} { return macro_enable }
    return macro_data
  }
  if {[$start_pin is_top_level_port]} { return port_in }
  if {[$end_pin is_top_level_port]} { return port_out }
  if {$launch ne "NULL" && $capture ne "NULL" && [get_name $launch] ne [get_name $capture]} { return crossing }
  if {[string match *u_cmul* $start] || [string match *u_cmul* $stop]} { return multiply }
  if {[string match *u_doppler* $start] || [string match *u_doppler* $stop]} { return doppler }
  if {[string match *u_cfar* $start] || [string match *u_cfar* $stop]} { return cfar }
  return other
}

set classes {macro_read macro_addr macro_enable macro_data port_in port_out crossing multiply doppler cfar other}
foreach class $classes { set found($class) {} }
set ends [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit_ns]
foreach end $ends {
  set class [classify $end]
  lappend found($class) [list [sta::get_property $end slack] \
    [pin_name [sta::get_property $end startpoint]] [pin_name [sta::get_property $end endpoint]]]
}

set channel [open $::env(REPORT_FILE) w]
set setup [expr {[sta::worst_slack_cmd max] / 1e-9}]
set tns [expr {[sta::total_negative_slack_cmd max] / 1e-9}]
puts $channel [format "clk period %.3f ns, mode %s: setup WNS %.3f ns, TNS %.3f ns, %d endpoints below %.3f ns" \
  $::env(CLK_PERIOD_NS) $::env(SIGNOFF_MODE) $setup $tns [llength $ends] $limit_ns]
puts $channel ""
puts $channel [format "%-13s %9s %10s" class endpoints worst_ns]
foreach class $classes {
  set rows [lsort -real -index 0 $found($class)]
  set worst [expr {[llength $rows] ? [format %.3f [lindex $rows 0 0]] : "-"}]
  puts $channel [format "%-13s %9d %10s" $class [llength $rows] $worst]
}
foreach class $classes {
  set rows [lsort -real -index 0 $found($class)]
  if {![llength $rows]} continue
  puts $channel "\n== $class"
  foreach row [lrange $rows 0 4] {
    puts $channel [format "  %7.3f  %s -> %s" {*}$row]
  }

  # Give the worst path of each SRAM in the SRAM classes
  if {[string match macro_* $class]} {
    set seen {}
    set owners [lmap row $rows {file dirname [expr {$class eq "macro_read" ? [lindex $row 1] : [lindex $row 2]}]}]
    foreach row $rows {
      set pin [expr {$class eq "macro_read" ? [lindex $row 1] : [lindex $row 2]}]
      set macro [file dirname $pin]
      if {[dict exists $seen $macro]} continue
      dict set seen $macro 1
      puts $channel [format "  worst of %-40s %7.3f  (%s, %d endpoints)" $macro [lindex $row 0] [file tail $pin] \
        [llength [lsearch -all -exact $owners $macro]]]
    }
  }
}

# Give the worst path out of each SRAM's capture registers, whose clock
# comes one gate after the macro's
puts $channel "\n== paths out of the SRAM capture registers"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set captures {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst && [[$load getMTerm] getName] eq "D"} {
        lappend captures [get_cells -quiet [[$load getInst] getName]]
      }
    }
  }
  if {![llength $captures]} continue
  set worst [lindex [sta::find_timing_paths -from $captures -path_delay max -group_path_count 1] 0]
  if {$worst eq ""} continue
  puts $channel [format "  %-40s %3d registers, worst %7.3f to %s" [$inst getName] [llength $captures] \
    [sta::get_property $worst slack] [pin_name [sta::get_property $worst endpoint]]]
}
close $channel
foreach class $classes {
  set rows [lsort -real -index 0 $found($class)]
  if {![llength $rows]} continue
  set row [lindex $rows 0]
  set channel [open $::env(REPORT_FILE) a]
  puts $channel "\n==== worst path of $class"
  close $channel
  set from [get_pins -quiet [lindex $row 1]]
  if {$from eq ""} { set from [get_ports [lindex $row 1]] }
  set to [get_pins -quiet [lindex $row 2]]
  if {$to eq ""} { set to [get_ports [lindex $row 2]] }
  report_checks -path_delay max -from $from -to $to \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(REPORT_FILE)
}
puts "path_classes: setup WNS [format %.3f $setup] ns, [llength $ends] endpoints below $limit_ns ns"
