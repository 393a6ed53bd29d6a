source [file join [file dirname [info script]] .. hsr_top floorplan.tcl]
