source [file join [file dirname [info script]] .. hsr_part_100mhz setup.tcl]

set netlist_file build/synth/hsr_part_100mhz_lp/hsr_part.v
