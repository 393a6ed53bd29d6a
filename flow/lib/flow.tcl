namespace eval flow {
  variable root [file normalize [file join [file dirname [info script]] .. ..]]
  variable kit_cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
  variable platform $::env(FLOW_HOME)/platforms/sky130hd
  variable estimate_corner ""
  variable corner_rc
  array set corner_rc {ss max tt nom ff min}
  variable corner_lib
  array set corner_lib {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    tt sky130_fd_sc_hd__tt_025C_1v80.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
  }
}

foreach library {scan pins checks clocks spares} {
  source [file join $flow::root flow lib $library.tcl]
}

proc flow::fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

proc flow::env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    flow::fail "environment variable $name is not set"
  }
  return $default
}

proc flow::path {name} {
  if {[file pathtype $name] eq "absolute"} {
    return $name
  }
  return [file join $flow::root $name]
}

proc flow::results {name} {
  return [file normalize [file join [flow::env FLOW_RESULTS] $name]]
}

# block files are required unless the caller says otherwise
proc flow::block_file {name {required 1}} {
  set file [file join $flow::root flow [flow::env FLOW_BLOCK] $name.tcl]
  if {![file exists $file]} {
    if {$required} {
      flow::fail "block file $file is missing"
    }
    return
  }
  puts "flow: sourcing $file"
  uplevel #0 [list source $file]
}

# Router-only commands and options live in hook files outside the flow. A
# hook may add options to a step through router_args(STEP).
proc flow::hook {name {verbose 1}} {
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
    return
  }
  set file [flow::path [file join $::env(FLOW_HOOKS) pnr_$name.tcl]]
  if {[file exists $file]} {
    if {$verbose} {
      puts "flow: hook $file"
    }
    uplevel #0 [list source $file]
  }
}

proc flow::start {stage} {
  set_thread_count [flow::env FLOW_THREADS 4]
  array set ::router_args {cts {} extract {} repair_design {} repair_setup {} sdc_notes {}}
  file mkdir [flow::env FLOW_RESULTS]
  set ::flow::stage $stage
  uplevel #0 [list source [file join $flow::root flow [flow::env FLOW_BLOCK] setup.tcl]]
  foreach name {design_name netlist_file sdc_file corners derates signal_layers clock_layers test_ports} {
    if {![info exists ::$name]} {
      flow::fail "setup.tcl does not set $name"
    }
  }
  if {[info exists ::env(FLOW_NETLIST)] && $::env(FLOW_NETLIST) ne ""} {
    set ::netlist_file $::env(FLOW_NETLIST)
  }
  if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    set ::sdc_file $::env(FLOW_SDC)
  }
  flow::hook setup
}

# flow/BLOCK/macros.txt names the LEF and GDS of each macro, a line each
proc flow::macros {} {
  set file [file join $flow::root flow [flow::env FLOW_BLOCK] macros.txt]
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set pairs {}
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      foreach path $line {
        while {[regexp {\$([A-Za-z_]+)} $path -> name]} {
          set path [string map [list \$$name [flow::env $name]] $path]
        }
        set path [flow::path $path]
        if {![file exists $path]} {
          flow::fail "macro view $path is missing"
        }
        lappend pairs $path
      }
    }
  }
  close $channel
  return $pairs
}

# The kit's LEF gives the antenna diode's pin a gate area as large as its
# diffusion, so that the antenna checks count each diode as the gate that it
# protects, and passed long met4 and met5 nets that sign-off, which takes
# the diode as diffusion alone, fails. The flow reads a run-time copy
# without that gate area.
proc flow::cell_lef {} {
  variable kit_cells
  set copy [flow::results kit/sky130_fd_sc_hd.lef]
  set channel [open $kit_cells/lef/sky130_fd_sc_hd.lef]
  set text [read $channel]
  close $channel
  set start [string first "MACRO sky130_fd_sc_hd__diode_2\n" $text]
  set end [string first "END sky130_fd_sc_hd__diode_2" $text $start]
  if {$start < 0 || $end < 0} {
    flow::fail "the kit's LEF has no sky130_fd_sc_hd__diode_2"
  }
  set diode [string range $text $start $end]
  if {![regsub {\n\s*ANTENNAGATEAREA[^;]*;} $diode {} diode]} {
    flow::fail "the kit's diode has no gate area to take out"
  }
  file mkdir [file dirname $copy]
  set channel [open $copy w]
  puts -nonewline $channel [string replace $text $start $end $diode]
  close $channel
  return $copy
}

proc flow::read_kit {{corners ""}} {
  variable kit_cells
  variable corner_lib
  if {$corners eq ""} {
    set corners $::corners
  }
  read_lef $kit_cells/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef [flow::cell_lef]
  foreach {lef gds} [flow::macros] {
    read_lef $lef
  }
  if {[llength $corners] == 0} {
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit_cells/lib/$corner_lib($corner)
    if {[info exists ::extra_libs($corner)]} {
      foreach lib $::extra_libs($corner) {
        read_liberty -corner $corner [flow::path $lib]
      }
    }
  }
}

proc flow::read_netlist {} {
  read_verilog [flow::path $::netlist_file]
  link_design $::design_name
}

# a run-time copy of a constraint file without the commands that match
proc flow::constraint_copy {source target patterns} {
  set channel [open $source]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set command ""
  foreach line $lines {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set drop 0
    foreach pattern $patterns {
      if {[regexp $pattern $command]} {
        set drop 1
      }
    }
    if {!$drop} {
      append kept $command
    }
    set command ""
  }
  file mkdir [file dirname $target]
  set channel [open $target w]
  puts -nonewline $channel $kept
  close $channel
  return $target
}

# The flow frees the test ports from their case analysis, so that shift
# paths get hold repair too; sign-off holds them in each mode by it. A
# warning while the constraints are read means that a command matched
# nothing or was dropped, and the run stops on it.
proc flow::read_constraints {{patterns {}}} {
  set file [flow::path $::sdc_file]
  if {![file exists $file]} {
    flow::fail "constraints $file are missing"
  }
  foreach port $::test_ports {
    lappend patterns "^\\s*set_case_analysis\\s.*\\m$port\\M"
  }
  set copy [flow::constraint_copy $file [flow::results constraints/$::flow::stage.sdc] $patterns]
  utl::teeStringBegin
  read_sdc $copy
  set messages [utl::teeStringEnd]
  set problems {}
  foreach {line code} [regexp -all -inline -line {^\[WARNING ([A-Z]+-[0-9]+)\].*$} $messages] {
    if {$code ni $::router_args(sdc_notes)} {
      lappend problems $line
    }
  }
  if {[llength $problems] > 0} {
    flow::fail "constraints $file: [llength $problems] commands matched nothing or were dropped:\n[join $problems \n]"
  }
  set_timing_derate -early [lindex $::derates 0]
  set_timing_derate -late [lindex $::derates 1]

  # Sign-off holds the test ports constant in both modes, so no setup path
  # starts at them there. The flow frees them for the paths and nets behind
  # them and leaves their setup out, which would otherwise ask for a scan
  # enable across the die within half a core period. Their hold is kept, so
  # that the pins they reach stay constrained.
  foreach port $::test_ports {
    set_false_path -setup -from [get_ports $port]
  }
}

# Estimates follow the slow corner's extraction rules where the router can
# take them, so that the repairs ahead of routing see the wire values that
# the routed design is judged by. The platform's plain values read long
# nets up to a third faster, and the routed repair then had hundreds of
# slew faults to mend.
proc flow::set_rc {} {
  variable platform
  variable estimate_corner
  source $platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set estimate_corner ss
  flow::hook estimate 0
}

proc flow::load {stage} {
  flow::read_kit
  set db [flow::results $stage.odb]
  if {![file exists $db]} {
    flow::fail "database $db is missing"
  }
  read_db $db
  flow::read_constraints
  flow::set_rc
}

proc flow::save {stage} {
  write_db [flow::results $stage.odb]
  write_def [flow::results $stage.def]
  write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} [flow::results $stage.v]
  puts "flow: wrote [flow::results $stage].{odb,def,v}"
}

proc flow::report_file {name} {
  set dir [flow::results reports]
  file mkdir $dir
  return [file join $dir $name]
}

proc flow::report_corner {stage corner} {
  set file [flow::report_file $stage.timing.rpt.$corner]
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $file.max
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 3 > $file.min
  puts "flow: $stage $corner worst setup slack [format %.3f [sta::worst_slack -corner $corner -max]] ns, total [format %.3f [sta::total_negative_slack -corner $corner -max]] ns"
  puts "flow: $stage $corner worst hold slack [format %.3f [sta::worst_slack -corner $corner -min]] ns"
  if {[info exists ::clock_blocks] && [info exists ::clock_tree_built]} {
    flow::report_block_offsets $stage $corner
  }
}

proc flow::report_timing {stage} {
  foreach corner $::corners {
    flow::report_corner $stage $corner
  }
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow::report_file $stage.drv.rpt]
}

proc flow::route_setup {} {
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  flow::block_file route 0
}

# extraction rules of the kit for a corner: slow with max RC, fast with min
proc flow::extract {corner} {
  variable estimate_corner ""
  variable corner_rc
  extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$corner_rc($corner).calibre \
    {*}$::router_args(extract)
}
