source [file join [file dirname [info script]] .. hsr_top_100mhz pdn.tcl]
