# Port timing of the routed design at one corner

foreach name {CORNER LIB_FILES SPEF_FILE SDC_FILE SIGNOFF_MODE CHECK_DIR CHECK_STAGE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "check_views: $name is not set"
  }
}
set corner $::env(CORNER)
set stage $::env(CHECK_STAGE)
if {$stage ni {slews timing}} {
  error "check_views: unknown stage '$stage' (slews or timing)"
}
set out $::env(CHECK_DIR)
file mkdir $out

# Read the routed layout at this corner alone
foreach lib $::env(LIB_FILES) { read_liberty $lib }
if {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) ne ""} {
  read_db $::env(ODB_FILE)
} else {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(DEF_FILE)
}

# Read the constraints behind the built tree, then the extracted wires
# Stage slews reads the full constraints, stage timing the view constraints,
# which have no input drivers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
puts "check_views: $corner, stage $stage, layout and extracted wires read"

# Write the arrival of both clock edges at the clock ports and at every
# register clock pin
proc write_clock_pins {file} {
  set channel [open $file w]
  puts $channel "clock\tpin\tinstance\tport\trise_max_ns\trise_min_ns\tfall_max_ns\tfall_min_ns\trise_slew_ns\tfall_slew_ns"
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set pins {}
    foreach source [get_property $clock sources] {
      lappend pins $source 1
    }
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
      lappend pins $pin 0
    }
    foreach {pin is_port} $pins {
      set vertex [lindex [$pin vertices] 0]
      set instance [expr {$is_port ? "" : [get_full_name [$pin instance]]}]
      set row [list $clock_name [get_full_name $pin] $instance $is_port]
      foreach edge {rise fall} {
        foreach min_max {max min} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $edge $min_max]
          if {$path eq "NULL" || $path eq ""} {
            lappend row -
          } else {
            lappend row [format %.5f [expr {[$path arrival] / 1e-9}]]
          }
        }
      }
      if {$is_port} {
        lappend row [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
      } else {
        lappend row - -
      }
      puts $channel [join $row "\t"]
    }
    puts "check_views: $clock_name reaches [expr {[llength $pins] / 2}] clock pins"
  }
  close $channel
  puts "check_views: wrote $file"
}

if {$stage eq "slews"} {
  # Write the slew that each input's driver gives it
  sta::worst_slack_cmd max
  set channel [open $out/port_slews.tsv w]
  puts $channel "port\trise_ns\tfall_ns"
  foreach port [all_inputs] {
    puts $channel [join [list [get_full_name $port] [get_property $port slew_max_rise] \
      [get_property $port slew_max_fall]] "\t"]
  }
  close $channel
  puts "check_views: wrote $out/port_slews.tsv"
} else {
  # Drive the inputs with those slews and no driver
  # A timer may count an input driver's delay at the port or at its loads,
  # so the ports are driven ideally, and every arc then starts at its port.
  set channel [open $out/port_slews.tsv r]
  gets $channel
  set ports 0
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] port rise fall
    set_input_transition -rise $rise [get_ports $port]
    set_input_transition -fall $fall [get_ports $port]
    incr ports
  }
  close $channel
  if {!$ports} {
    error "check_views: no port slews in $out/port_slews.tsv"
  }

  # Take the clock uncertainty off, so that a check's own time is the gap
  # between its required time and its clock arrival
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  sta::worst_slack_cmd max

  # Time the checks with the derates
  # The model carries the block's own derates in its setup and hold checks,
  # because the top does not derate check arcs.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach edge {rise fall} {
    set channel [open $out/from_$edge.json w]
    close $channel
  }
  set inputs 0
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    report_checks -rise_from $port -path_delay min_max -group_path_count 50 -endpoint_path_count 1 \
      -format json >> $out/from_rise.json
    report_checks -fall_from $port -path_delay min_max -group_path_count 50 -endpoint_path_count 1 \
      -format json >> $out/from_fall.json
    incr inputs
  }
  puts "check_views: timed $inputs inputs to their registers"
  write_clock_pins $out/clock_pins_derated.tsv

  # Time the delays without derates
  # Delay arcs are derated again by the top that reads the model, so the
  # model leaves them without the block's derates.
  unset_timing_derate
  foreach edge {rise fall} {
    set channel [open $out/to_$edge.json w]
    close $channel
  }
  set outputs 0
  foreach port [all_outputs] {
    report_checks -rise_to $port -path_delay min_max -group_path_count 50 -endpoint_path_count 20 \
      -format json >> $out/to_rise.json
    report_checks -fall_to $port -path_delay min_max -group_path_count 50 -endpoint_path_count 20 \
      -format json >> $out/to_fall.json
    incr outputs
  }
  puts "check_views: timed $outputs outputs from their registers and inputs"
  write_clock_pins $out/clock_pins.tsv
}
