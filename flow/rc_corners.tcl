# RC corners of the routed block

# Give every via layer the technology LEF's resistance
# The database keeps the via resistances of the placement estimates, a
# tenth of the kit's, and extraction takes them from the database.
proc set_via_resistances {tech_lef} {
  set tech [ord::get_db_tech]
  set channel [open $tech_lef r]
  set lef [read $channel]
  close $channel
  set cuts 0
  foreach {-> name body} [regexp -all -inline {\n\s*LAYER\s+(\S+)\s*\n(.*?)\n\s*END\s+\1\M} $lef] {
    if {![regexp {\n\s*TYPE\s+CUT\s*;} "\n$body"]} continue
    if {![regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} "\n$body" -> ohms]} continue
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "rc_corners: the database has no layer $name"
    }
    puts [format "rc_corners: %s %.3f ohm a cut, was %.3f" $name $ohms [$layer getResistance]]
    $layer setResistance $ohms
    incr cuts
  }
  if {!$cuts} {
    error "rc_corners: no via resistance found in $tech_lef"
  }
}

# Copy a SPEF with its capacitance scaled through the file's unit
proc write_scaled_spef {nominal scaled_file scale} {
  if {![string is double -strict $scale] || $scale <= 0} {
    error "rc_corners: capacitance scale '$scale' is no positive number"
  }
  set input [open $nominal r]
  set output [open $scaled_file w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line [format "*C_UNIT %s %s" [expr {$value * $scale}] $unit]
      set scaled 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$scaled} {
    error "rc_corners: $nominal has no *C_UNIT line"
  }
  puts "rc_corners: wrote $scaled_file, capacitance times $scale"
}
