# One output arc of the routed block, reported in full by the timer that
# runs this script, for a side-by-side reading of two timers
#
# The constraints are read first, then the extracted wires. The output gets
# the load LOAD_PF after that (after FIRST_LOAD_PF has been timed, where it
# is given), and the arc is reported, the SPEF is read again, and the arc is
# reported once more. A timer that keeps the driver's
# reduced wire model from the load that it first saw reports the two
# differently.

foreach name {CORNER LIB_FILES SPEF_FILE SDC_FILE PORT CLOCK_PORT DATA_SLEW CLOCK_SLEW LOAD_PF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "port_arc_report: $name is not set"
  }
}

foreach lib $::env(LIB_FILES) { read_liberty $lib }
if {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) ne ""} {
  read_db $::env(ODB_FILE)
} else {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(DEF_FILE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Timer settings of this timer's own, from a file that the make rules
# give (TIMER_SETUP_TCL), before the extracted wires are read
if {[info exists ::env(TIMER_SETUP_TCL)] && $::env(TIMER_SETUP_TCL) ne ""} {
  source $::env(TIMER_SETUP_TCL)
}

read_spef $::env(SPEF_FILE)

set port [get_ports $::env(PORT)]
set clock_port $::env(CLOCK_PORT)
# The inputs that the mode holds get no transition, as in the views check
source [file join [file dirname [info script]] held_inputs.tcl]
set held_ports [held_inputs]
puts "port_arc_report: held inputs with no transition: [join $held_ports { }]"
foreach input [all_inputs] {
  if {[get_full_name $input] in $held_ports} {
    set_input_transition 0 $input
  } elseif {[get_full_name $input] eq $clock_port} {
    set_input_transition $::env(CLOCK_SLEW) $input
  } else {
    set_input_transition $::env(DATA_SLEW) $input
  }
}
unset_timing_derate

# The driver of the port's net, found from the worst path to the port
proc driver_pin {port} {
  set path_end [lindex [find_timing_paths -to $port -path_delay max] 0]
  set points [get_property $path_end points]
  return [get_property [lindex $points end-1] pin]
}

proc report_arc {title} {
  global port
  puts "==== $title"
  set driver [driver_pin $port]
  set driver_name [get_full_name $driver]
  set instance [$driver instance]
  set cell [get_property $instance ref_name]
  puts "driver: $driver_name ($cell)"
  set net [get_nets -of_objects $driver]
  puts "net: [get_full_name $net]"
  report_net -digits 5 [get_full_name $net]
  report_checks -to $port -path_delay max -fields {slew cap input_pins} -digits 5
  report_checks -to $port -path_delay min -fields {slew cap input_pins} -digits 5
  foreach edge {rise fall} {
    foreach bound {max min} {
      puts "port slew $edge $bound: [get_property $port slew_${bound}_$edge]"
    }
  }
  set driver_input [get_pins -of_objects $instance -filter "direction == input"]
  foreach input $driver_input {
    if {[catch {report_dcalc -from $input -to $driver -max -digits 5} message]} {
      puts "report_dcalc from [get_full_name $input]: $message"
    }
  }
}

# The reports go to the log, since one timer sends some of them past a
# captured channel
# FIRST_LOAD_PF, where it is given, is timed first, as a check that walks
# through several loads does
if {[info exists ::env(FIRST_LOAD_PF)] && $::env(FIRST_LOAD_PF) ne ""} {
  set_load $::env(FIRST_LOAD_PF) $port
  report_arc "load $::env(FIRST_LOAD_PF) pF, timed first"
}
set_load $::env(LOAD_PF) $port
report_arc "load $::env(LOAD_PF) pF set after the SPEF was read"
read_spef $::env(SPEF_FILE)
report_arc "load $::env(LOAD_PF) pF, SPEF read again after the load"
puts "port_arc_report: done"
