source [file join [file dirname [info script]] .. hsr_top_100mhz macro_placement.tcl]
