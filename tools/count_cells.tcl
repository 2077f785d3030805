# Synthesis with the hierarchy kept, for cell counts by unit

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "count_cells: $name is not set"
  }
  return $::env($name)
}

# Read the file list, with the package replaced when COUNT_PKG is given
set out_dir [need COUNT_OUT_DIR]
file mkdir $out_dir
set sources {}
foreach line [split [read [open [need SYNTH_FILE_LIST]]] "\n"] {
  regsub {(//|#).*$} $line {} line
  set line [string trim $line]
  if {$line eq ""} { continue }
  if {[file tail $line] eq "kp_pkg.sv" && [info exists ::env(COUNT_PKG)]} {
    lappend sources $::env(COUNT_PKG)
  } else {
    lappend sources [file normalize $line]
  }
}

# Map as the flow's synthesis does, but keep every module
set_thread_count [need NUM_CORES]
foreach lib [need SYNTH_SLOW_LIBS] { read_liberty $lib }
read_lef -tech [need TECH_LEF]
read_lef -library [need SC_LEF]
foreach lef [need ADDITIONAL_LEFS] { read_lef -library $lef }
set_dont_use [need SYNTH_DONT_USE]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all

read_rtl -top [need DESIGN_NAME] {*}$sources
link_design [need DESIGN_NAME]
read_sdc -read_dir /opt/signoff [need SDC_FILE]
synthesize
report_results
write_netlist [file join $out_dir count.v]
puts "count_cells: wrote [file join $out_dir count.v]"
