# Hook after global placement, before timing repair: tie cells shared, then
# each port's buffer moved to its pin

source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
