source [file join [file dirname [info script]] .. hsr_part setup.tcl]

# the grade's netlist and constraint set
set netlist_file build/synth/hsr_part_100mhz/hsr_part.v
set sdc_file constraints/hsr_part_100mhz.func.sdc

# A spare flop never ends a chain, so that a fix that makes it the first
# stage of a synchronizer leaves the chain ends as the crossing check
# expects (Specification, section Spare cells).
set scan_end_avoid {^spare_}
