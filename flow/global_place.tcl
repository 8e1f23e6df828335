# supply pins of the buffers that placement added
global_connect

# spare cells, ahead of the chains that take their flip-flops
source [file join [file dirname [info script]] spare_cells.tcl]

# scan chains by placement, before repair and legalization
source [file join [file dirname [info script]] scan_stitch.tcl]
