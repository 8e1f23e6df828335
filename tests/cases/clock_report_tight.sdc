source [file join [file dirname [info script]] .. .. constraints are_slice.func.sdc]

# A clock slew limit that no tree on this kit can meet.
set_max_transition -clock_path 20 [all_clocks]
