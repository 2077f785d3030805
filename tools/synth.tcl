# Synthesis of kippen_pcd

# Every input comes from the environment that tools/flow.mk exports.
proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "synth: $name is not set"
  }
  return $::env($name)
}

set top [need DESIGN_NAME]
set out_dir [need SYNTH_OUT_DIR]
file mkdir $out_dir
puts "synth: top $top, results in $out_dir"

# Read the file list; its paths count from the project's root, where make
# runs this script.
set list_file [file normalize [need SYNTH_FILE_LIST]]
set sources {}
set includes {}
set channel [open $list_file]
foreach line [split [read $channel] "\n"] {
  regsub {(//|#).*$} $line {} line
  foreach word $line {
    if {[string match +incdir+* $word]} {
      foreach dir [lrange [split $word +] 2 end] {
        if {$dir ne ""} { lappend includes [file normalize $dir] }
      }
      continue
    }
    set path [file normalize $word]
    if {![file exists $path]} { error "synth: $word in $list_file not found" }
    lappend sources $path
  }
}
close $channel
if {![llength $sources]} { error "synth: $list_file names no source" }
puts "synth: [llength $sources] sources from $list_file"

# Libraries and layout data
set_thread_count [need NUM_CORES]
foreach lib [need SYNTH_SLOW_LIBS] { read_liberty $lib }
read_lef -tech [need TECH_LEF]
read_lef -library [need SC_LEF]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef -library $lef }
}
set_dont_use [need SYNTH_DONT_USE]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the text, in its own polarity, so that the
# netlist pairs with the RTL by name for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its constraints
set read_args [list -top $top]
foreach dir $includes { lappend read_args -include $dir }
read_rtl {*}$read_args {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff [need SDC_FILE]

# Build the netlist
synthesize
report_results

# Write the netlist and reports
write_netlist [file join $out_dir synth.v]
write_register_record [file join $out_dir registers.tsv]
report_cell_usage -flat > [file join $out_dir cells.rpt]
report_checks -path_count 20 > [file join $out_dir timing.rpt]
report_wns >> [file join $out_dir timing.rpt]
report_tns >> [file join $out_dir timing.rpt]
puts "synth: wrote [file join $out_dir synth.v]"
