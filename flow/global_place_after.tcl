# After global placement

# Move the SRAMs' capture registers to their pins, then stitch the chains
# by the final places.
source [file join [file dirname [info script]] capture_place.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
