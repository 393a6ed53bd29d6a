source [file join [file dirname [info script]] .. hsr_top_100mhz_lp eco.tcl]

# Hold fixes at the end point or after the fork, on this round's extracted
# wires (flow/stages/hold_rule.tcl).
source [file join $flow::root flow stages hold_rule.tcl]
flow::hold_after_fork $hold_fork_slack $hold_fork_ports [expr {$round == 1 ? $eco_hold_margin : -0.001}] {}
