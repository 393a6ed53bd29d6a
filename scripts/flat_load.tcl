proc flat_error {message} {
  puts "ERROR: $message"
  exit 1
}

proc flat_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_error "environment variable $name is not set"
  }
  return $::env($name)
}

proc flat_file {name} {
  set path [flat_setting $name]
  if {![file isfile $path] || ![file readable $path]} {
    flat_error "$name: $path is missing"
  }
  return $path
}

proc flat_names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

# inputs of the session
set corner [flat_setting FLAT_CORNER]
if {$corner ni {ss ff}} {
  flat_error "FLAT_CORNER is $corner, not ss or ff"
}
set top_netlist [flat_file FLAT_TOP_NETLIST]
set top_spef [flat_file FLAT_TOP_SPEF]
set part_netlist [flat_file FLAT_PART_NETLIST]
set part_spef [flat_file FLAT_PART_SPEF]
set sdc_file [flat_file FLAT_SDC]
set out_dir [flat_setting FLAT_OUT]
file mkdir $out_dir

# libraries of the corner
# The SRAM has a typical view only. The constraints widen its delays by 10%.
set kit [flat_setting PDK_ROOT]/sky130A/libs.ref
set cell_lib [dict get {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
set sram_cell sky130_sram_1kbyte_1rw1r_32x256_8
foreach lib [list $kit/sky130_fd_sc_hd/lib/$cell_lib $kit/sky130_sram_macros/lib/${sram_cell}_TT_1p8V_25C.lib] {
  if {![file readable $lib]} {
    flat_error "Liberty $lib is missing"
  }
  read_liberty $lib
}

# both levels from their netlists, so that every instance of the partition
# is timed through its own cells and wires
read_verilog $part_netlist
read_verilog $top_netlist
link_design hsr_top

set partitions {u_part0 u_part1 u_part2 u_part3}
if {[llength [get_lib_cells -quiet */hsr_part]] > 0} {
  flat_error "a timing view of hsr_part is loaded"
}
set linked 0
set top_cells {}
set sram_cells {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master eq "hsr_part"} {
    incr linked
  } elseif {$master eq $sram_cell} {
    lappend sram_cells $cell
  } elseif {![get_property $cell is_hierarchical]} {
    lappend top_cells $cell
  }
}
if {$linked != [llength $partitions]} {
  flat_error "the top holds $linked instances of hsr_part, not [llength $partitions]"
}
if {[llength $sram_cells] != 4} {
  flat_error "the top holds [llength $sram_cells] SRAM macros, not 4"
}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "hsr_part" || ![get_property $cell is_hierarchical]} {
    flat_error "$instance is not linked to the netlist of hsr_part"
  }
  set part_cells($instance) [get_cells $instance/*]
  if {[llength $part_cells($instance)] == 0} {
    flat_error "$instance holds no cells"
  }
}

# extracted wires of both levels
proc read_parasitics {} {
  read_spef $::top_spef
  foreach instance $::partitions {
    read_spef -path $instance $::part_spef
  }
}
read_parasitics

# The port budgets of the constraints count from the mean arrival of the
# built tree. The wires are read again after the constraints, because the
# timer takes a port load set after them as it stands until the next read.
# A placed design has no tree yet, and is timed with ideal clocks.
set ideal_clocks [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) eq "1"}]
set ::clock_tree_built [expr {!$ideal_clocks}]
read_sdc $sdc_file
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# Every net that drives a load must have wires. Unloaded drivers and nets
# held constant, such as tie cells, are the only ones allowed without. The
# report lists drivers one space in, and may list their loads below them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated {}
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    set listed($section) 0
    set expected($section) $count
    continue
  }
  if {$section eq "" || ![regexp {^( +)(\S+)$} $line -> indent name]} {
    flat_error "unparsed line of the parasitic annotation report: $line"
  }
  if {$indent eq " "} {
    incr listed($section)
  }
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  } elseif {[sta::pin_sim_logic_value $object] in {0 1}} {
    continue
  }
  if {[llength $object] != 1} {
    flat_error "the parasitic annotation report names $name, which is no pin or port"
  }
  # with ideal clocks the clock nets carry no wires
  if {$ideal_clocks && [llength [get_property $object clocks]] > 0} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [flat_names [get_fanout -from $object -pin_levels 1 -flat]] [get_full_name $object]]
  if {[llength $loads] > 0} {
    lappend unannotated $name
  }
}
if {![info exists expected(unannotated)]} {
  flat_error "the parasitic annotation report has no count of unannotated drivers"
}
foreach {section count} [array get expected] {
  if {$listed($section) != $count} {
    flat_error "the parasitic annotation report counts $count $section drivers and lists $listed($section)"
  }
}
if {[llength $unannotated] > 0} {
  flat_error "[llength $unannotated] loaded nets have no extracted wires, such as [lrange $unannotated 0 4]"
}

puts [format "flat: %s corner, %d top cells, 4 SRAM macros, %d cells in each partition instance" $corner \
  [llength $top_cells] [llength $part_cells(u_part0)]]
