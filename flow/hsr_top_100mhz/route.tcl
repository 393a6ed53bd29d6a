source [file join [file dirname [info script]] .. hsr_top route.tcl]

# and2_0 keeps a site from its neighbours, as in the grade partition: its
# NPC layer stops 0.16 um short of one side over part of the cell, and a
# neighbour whose NPC reaches their common edge leaves a notch that breaks
# the 0.27 um NPC spacing (one such pair, beside a slew buffer, in the
# routed top with spare cells).
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
