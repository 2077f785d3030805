# Port timing of the routed design at one corner

foreach name {CORNER LIB_FILES SPEF_FILE SDC_FILE SIGNOFF_MODE CHECK_DIR CHECK_STAGE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "check_views: $name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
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

# Inputs that the mode holds, which get no transition at any point
source [file join [file dirname [info script]] held_inputs.tcl]
set ::held_ports [held_inputs]
puts "check_views: mode $mode holds [llength $::held_ports] inputs with no transition: [join $::held_ports { }]"

# Timer settings of this timer's own, from a file that the make rules
# give (TIMER_SETUP_TCL), before the extracted wires are read
if {[info exists ::env(TIMER_SETUP_TCL)] && $::env(TIMER_SETUP_TCL) ne ""} {
  source $::env(TIMER_SETUP_TCL)
}

read_spef $::env(SPEF_FILE)
puts "check_views: $corner, mode $mode, stage $stage, layout and extracted wires read"

# Find the clock pins of the clock gates once
set ::gate_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} continue
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin ne ""} {
    lappend ::gate_clock_pins $pin [get_full_name [get_property $pin clocks]]
  }
}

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
    # clock gates, whose enables end paths too, are listed apart
    foreach {pin gate_clock} $::gate_clock_pins {
      if {$gate_clock eq $clock_name} {
        lappend pins $pin 2
      }
    }
    foreach {pin is_port} $pins {
      set vertex [lindex [$pin vertices] 0]
      set instance [expr {$is_port == 1 ? "" : [get_full_name [$pin instance]]}]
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
      if {$is_port == 1} {
        lappend row [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
      } else {
        lappend row - -
      }
      puts $channel [join $row "\t"]
    }
  }
  close $channel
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
  exit
}

# Read the drivers' slews
set driver_slews {}
set channel [open $out/port_slews.tsv r]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] port rise fall
  lappend driver_slews $port $rise $fall
}
close $channel
if {![llength $driver_slews]} {
  error "check_views: no port slews in $out/port_slews.tsv"
}
set sdc_load [expr {[sta::port_ext_pin_cap [lindex [all_outputs] 0] max] / 1e-12}]
puts "check_views: the constraints load every output with [format %.4f $sdc_load] pF"

# List the points
# Point driver takes each input's slew from its driver in the constraints
# and the constraints' load. The grid crosses every clock slew with every
# data slew, and each data slew goes with the output load of the same
# place in its list, so that the setup and hold tables see every pair of
# slews and the output tables every pair of clock slew and load.
foreach name {VIEW_CLOCK_SLEWS VIEW_DATA_SLEWS VIEW_LOADS} {
  if {![info exists ::env($name)] || [llength $::env($name)] < 3} {
    error "check_views: $name must give at least three values"
  }
}
set clock_slews $::env(VIEW_CLOCK_SLEWS)
set data_slews $::env(VIEW_DATA_SLEWS)
set loads $::env(VIEW_LOADS)
if {[llength $data_slews] != [llength $loads]} {
  error "check_views: VIEW_DATA_SLEWS and VIEW_LOADS differ in length"
}
set points [list [list driver - - [format %.4f $sdc_load]]]
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews load $loads {
    lappend points [list "c${clock_slew}_d${data_slew}_l${load}" $clock_slew $data_slew $load]
  }
}
set channel [open $out/points.tsv w]
puts $channel "point\tclock_slew_ns\tdata_slew_ns\tload_pf"
foreach point $points {
  puts $channel [join $point "\t"]
}
close $channel

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Drive every input and load every output as one point gives
# A timer may count an input driver's delay at the port or at its loads,
# so the ports are driven ideally, and every arc then starts at its port.
# The timer carries a held pin's slew into the pin that it drives, so the
# inputs that the mode holds get no transition (0 ns) at every point.
proc apply_slews {point} {
  lassign $point name clock_slew data_slew load
  if {$name eq "driver"} {
    foreach {port rise fall} $::driver_slews {
      if {$port in $::held_ports} {
        set_input_transition 0 [get_ports $port]
        continue
      }
      set_input_transition -rise $rise [get_ports $port]
      set_input_transition -fall $fall [get_ports $port]
    }
    return
  }
  foreach port [all_inputs] {
    if {[get_full_name $port] in $::held_ports} {
      set_input_transition 0 $port
    } elseif {[get_full_name $port] in $::clock_ports} {
      set_input_transition $clock_slew $port
    } else {
      set_input_transition $data_slew $port
    }
  }
}

proc apply_point {point} {
  lassign $point name clock_slew data_slew load
  apply_slews $point
  if {$name eq "driver"} {
    set_load $::sdc_load [all_outputs]
  } else {
    set_load $load [all_outputs]
  }
}

# Drive and load the ports as one point gives. A load changed after the
# design has been timed drops the port nets' wires in OpenROAD
# (runs/views_1_1.rst): the net is then timed with its pin capacitance alone
# until the SPEF is read again. So wherever the load changes, both timers
# read the extracted wires again, and the points are timed in order of
# their load, so that each load is set once in each pass.
set ::current_load ""
proc set_point {point} {
  lassign $point name clock_slew data_slew load
  if {$name eq "driver"} { set load $::sdc_load }
  set changed [expr {$::current_load eq "" || $load != $::current_load}]
  if {$changed} {
    apply_point $point
    read_spef $::env(SPEF_FILE)
    set ::current_load $load
  } else {
    apply_slews $point
  }
}

# Write each input's own capacitance, pins and wire
# The router names the analysis point a corner and OpenROAD a scene.
if {[info commands sta::cmd_corner] ne ""} {
  set scene [sta::cmd_corner]
} else {
  set scene [sta::cmd_scene]
}
set channel [open $out/input_caps.tsv w]
puts $channel "port\tmin_pf\tmax_pf"
foreach port [all_inputs] {
  # OpenROAD finds no net of a port, so it looks the net up by the port's name
  if {[catch {get_nets -of_objects $port} net]} {
    set net [get_nets -quiet [get_full_name $port]]
  }
  if {$net eq ""} {
    puts $channel "[get_full_name $port]\t0\t0"
    continue
  }
  set min_cap [expr {[$net capacitance $scene min] / 1e-12}]
  set max_cap [expr {[$net capacitance $scene max] / 1e-12}]
  puts $channel [format "%s\t%.7f\t%.7f" [get_full_name $port] $min_cap $max_cap]
}
close $channel
puts "check_views: wrote $out/input_caps.tsv"

# Take the clock uncertainty off, so that a check's own time is the gap
# between its required time and its clock arrival
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Write every check from an input at one point
# The path's own figures are taken at full precision, because a report
# rounds an arrival to four digits, which is 10 ps behind a 16 ns input
# delay.
proc write_input_checks {file} {
  set channel [open $file w]
  puts $channel [join {port data_edge bound type endpoint clock_port clock_edge data_ns latency_ns margin_ns
    hold_ns crpr_ns data_slew_ns clock_slew_ns} "\t"]
  set count 0
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name in $::clock_ports} continue
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 50 \
        -endpoint_path_count 1] {
        set points [get_property $path_end points]
        set first [lindex $points 0]
        if {[get_full_name [get_property $first pin]] ne $port_name} {
          error "check_views: a path from $port_name starts at [get_full_name [get_property $first pin]]"
        }
        set data [expr {[get_property [lindex $points end] arrival] - [get_property $first arrival]}]
        set bound [$path_end min_max]
        if {[$path_end is_check]} {
          set type check
        } elseif {[$path_end is_path_delay]} {
          set type path_delay
        } elseif {[$path_end is_output_delay]} {
          set type output_delay
        } else {
          set type other
        }
        set clock [$path_end target_clk]
        set clock_path [$path_end target_clk_path]
        if {$clock eq "NULL" || $clock eq "" || $clock_path eq "NULL" || $clock_path eq ""} {
          set clock_port -
          set clock_edge -
          set clock_slew -
          set hold -
        } else {
          set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
          set clock_edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          set clock_slew [get_property [get_ports $clock_port] slew_max_$clock_edge]
          set hold [format %.6f [expr {([$path_end data_required_time] - [$clock_path arrival]) / 1e-9}]]
        }

        # OpenROAD gives no reconvergence credit of a path end, and the
        # hold check's cross-check with the margin stands in for it there.
        if {[catch {format %.6f [expr {[$path_end check_crpr] / 1e-9}]} crpr]} {
          set crpr -
        }
        puts $channel [join [list $port_name $edge $bound $type [get_full_name [$path_end pin]] $clock_port $clock_edge \
          [format %.6f $data] [format %.6f [expr {[$path_end target_clk_delay] / 1e-9}]] \
          [format %.6f [expr {[$path_end margin] / 1e-9}]] $hold $crpr [get_property $port slew_${bound}_$edge] \
          $clock_slew] "\t"]
        incr count
      }
    }
  }
  close $channel
  return $count
}

# Time the checks at every point with the derates
# The model carries the block's own derates in its setup and hold checks,
# because the top does not derate check arcs.
set timed_points [lsort -real -index 3 $points]
foreach point $timed_points {
  set folder $out/[lindex $point 0]
  file mkdir $folder
  set_point $point
  sta::worst_slack_cmd max
  set count [write_input_checks $folder/from_inputs.tsv]
  write_clock_pins $folder/clock_pins_derated.tsv
  puts "check_views: point [lindex $point 0], timed $count paths from inputs to their registers"
}

# Time the delays at every point without derates
# Delay arcs are derated again by the top that reads the model, so the
# model leaves them without the block's derates.
unset_timing_derate
foreach point $timed_points {
  set folder $out/[lindex $point 0]
  set_point $point
  sta::worst_slack_cmd max
  foreach edge {rise fall} {
    set channel [open $folder/to_$edge.json w]
    close $channel
  }
  set outputs 0
  foreach port [all_outputs] {
    report_checks -rise_to $port -path_delay min_max -group_path_count 50 -endpoint_path_count 20 \
      -format json >> $folder/to_rise.json
    report_checks -fall_to $port -path_delay min_max -group_path_count 50 -endpoint_path_count 20 \
      -format json >> $folder/to_fall.json
    incr outputs
  }
  write_clock_pins $folder/clock_pins.tsv
  puts "check_views: point [lindex $point 0], timed $outputs outputs from their registers and inputs"
}
puts "check_views: timed [llength $points] points"
