source [file join [file dirname [info script]] .. hsr_top pins.tcl]
