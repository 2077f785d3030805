# Liberty view at one corner

foreach name {CORNER LIB_FILES SPEF_FILE SDC_FILE SIGNOFF_MODE LIBERTY_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "views_liberty: $name is not set"
  }
}
set corner $::env(CORNER)

# Read the routed layout at this corner alone
# A session with several corners gives every view the slow corner's
# clock-to-output, so each corner gets a session of its own.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
if {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) ne ""} {
  read_db $::env(ODB_FILE)
} else {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(DEF_FILE)
}

# Read the view constraints behind the built tree
# The view SDC has no set_driving_cell, which the model would otherwise
# count into every arc that starts at an input, the clock port included.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Timer settings of this timer's own, from a file that the make rules
# give (TIMER_SETUP_TCL), before the extracted wires are read
if {[info exists ::env(TIMER_SETUP_TCL)] && $::env(TIMER_SETUP_TCL) ne ""} {
  source $::env(TIMER_SETUP_TCL)
}

# Read the extracted wires
read_spef $::env(SPEF_FILE)
with_output_to_variable annotation { report_parasitic_annotation }
puts "views_liberty: $corner, mode $::env(SIGNOFF_MODE), [string trim $annotation]"

# Write the model
# The cell keeps the block's name, which the chip's netlist instantiates,
# and the library names the mode wherever it is not func.
set cell [[ord::get_db_block] getName]
set library ${cell}_$corner
if {$::env(SIGNOFF_MODE) ne "func"} {
  set library ${cell}_$::env(SIGNOFF_MODE)_$corner
}
write_timing_model -library_name $library -cell_name $cell $::env(LIBERTY_FILE)
if {![file exists $::env(LIBERTY_FILE)] || [file size $::env(LIBERTY_FILE)] == 0} {
  error "views_liberty: $::env(LIBERTY_FILE) was not written"
}
puts "views_liberty: wrote $::env(LIBERTY_FILE)"
