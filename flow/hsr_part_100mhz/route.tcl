source [file join [file dirname [info script]] .. hsr_part route.tcl]
