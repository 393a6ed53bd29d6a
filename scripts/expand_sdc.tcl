source [file join [file dirname [info script]] .. flow lib flow.tcl]

set_thread_count [flow::env FLOW_THREADS 4]
array set ::router_args {cts {} extract {} repair_design {} repair_setup {} sdc_notes {}}
flow::hook setup

# one corner a session, so that each reference register is the one that
# the source set picks at that corner
set corners [list [flow::env HANDOFF_CORNER]]
set source_sdc [flow::env HANDOFF_SDC]
set expanded [flow::env HANDOFF_EXPANDED]

# libraries of each corner, the macros' views after the database
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $flow::kit_cells/lib/$flow::corner_lib($corner)
}
set database [flow::results 5_final.odb]
if {![file exists $database]} {
  flow::fail "database $database is missing"
}
read_db $database
foreach corner $corners {
  foreach pattern [flow::env HANDOFF_MACRO_LIBS none] {
    if {$pattern ne "none"} {
      read_liberty -corner $corner [string map [list CORNER $corner] $pattern]
    }
  }
}

# The wires are read ahead of the constraints, so that the port budgets
# count from the mean arrival of the built tree at every corner.
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] [flow::env HANDOFF_SPEF]]
}
# A warning while the constraints are read means that a command matched
# nothing or was dropped, and the copy would lack it.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc [flow::path $source_sdc]
set messages [utl::teeStringEnd]
set problems {}
foreach {line code} [regexp -all -inline -line {^\[WARNING ([A-Z]+-[0-9]+)\].*$} $messages] {
  if {$code ni $::router_args(sdc_notes)} {
    lappend problems $line
  }
}
if {[llength $problems] > 0} {
  flow::fail "constraints $source_sdc: [join $problems {; }]"
}
set_propagated_clock [all_clocks]

file mkdir [file dirname $expanded]
write_sdc -no_timestamp $expanded

# The writer names the first corner's library on every driving cell, and
# a session of another corner would not find it. The name is taken out,
# so that the cell of whichever library is read serves.
set channel [open $expanded]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
if {[regexp -line {^set_driving_cell .*-library } $text]} {
  flow::fail "a driving cell in $expanded still names its library"
}
set note "# written by scripts/expand_sdc.tcl from $source_sdc on [file join [flow::env FLOW_RESULTS] 5_final.odb],\n# with the extracted wires of [join $corners {, }]\n"
set channel [open $expanded w]
puts -nonewline $channel $note$text
close $channel
puts "handoff: wrote $expanded"
