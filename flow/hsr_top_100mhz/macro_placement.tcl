source [file join [file dirname [info script]] .. hsr_top macro_placement.tcl]
