source [file join [file dirname [info script]] .. hsr_part_100mhz place.tcl]
