# Synthesis with inner stages

# Run tools/synth.tcl as it stands, with -stages added to its synthesize
# call. The stages guide the equivalence check and leave the netlist
# unchanged, byte for byte.
set stages_dir $::env(SYNTH_STAGES_DIR)
file delete -force $stages_dir
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::stages_dir
}
source [file join [file dirname [file normalize [info script]]] synth.tcl]
puts "synth_stages: wrote the stages to $stages_dir"
