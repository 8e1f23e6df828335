# supply pins of the buffers that placement added
global_connect

# scan chains by placement, before repair and legalization
source [file join [file dirname [info script]] scan_stitch.tcl]
