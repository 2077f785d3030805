# Hook after global placement, before timing repair: tie cells shared,
# each port's buffer moved to its pin, then the spare cells placed

source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] spares.tcl]
