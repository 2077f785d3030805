# Abstract LEF of the routed block

foreach name {LEF_FILE SUPPLY_LAYER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "views_lef: $name is not set"
  }
}

# Read the routed layout
if {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) ne ""} {
  read_db $::env(ODB_FILE)
} else {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(DEF_FILE)
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

# Check that every signal port, and each supply on its strap layer, is a pin
set channel [open $::env(LEF_FILE) r]
set pins {}
set pin ""
set obstructions 0
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [string map {\\ {}} [lindex $words 1]]; dict set pins $pin {} }
    LAYER { if {$pin ne ""} { dict lappend pins $pin [lindex $words 1] } }
    END { if {$pin ne "" && [lindex $words 1] eq $pin} { set pin "" } }
    OBS { incr obstructions }
  }
}
close $channel
set missing 0
foreach port [[ord::get_db_block] getBTerms] {
  set name [$port getName]
  if {![dict exists $pins $name] || ![llength [dict get $pins $name]]} {
    puts "views_lef: port $name has no pin shape"
    incr missing
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins $name] || $::env(SUPPLY_LAYER) ni [dict get $pins $name]} {
    puts "views_lef: supply $name has no pin on $::env(SUPPLY_LAYER)"
    incr missing
  }
}
if {!$obstructions} {
  puts "views_lef: the abstract has no obstructions"
  incr missing
}
if {$missing} {
  error "views_lef: $missing faults in $::env(LEF_FILE)"
}
puts "views_lef: wrote $::env(LEF_FILE), [dict size $pins] pins"
