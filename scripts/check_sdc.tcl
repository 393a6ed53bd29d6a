proc check_fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc check_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc check_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    check_fail "$path is missing"
  }
  return $path
}

# inputs of the session
set block [check_setting CHECK_BLOCK]
set corner [check_setting CHECK_CORNER]
set role [check_setting CHECK_ROLE]
set sdc [check_file [check_setting CHECK_SDC]]
set spef [check_file [check_setting CHECK_SPEF]]
set out [check_setting CHECK_OUT]
if {$role ni {source expanded}} {
  check_fail "CHECK_ROLE is $role, not source or expanded"
}

foreach lib [check_setting CHECK_LIBS] {
  read_liberty [check_file $lib]
}
read_verilog [check_file [check_setting CHECK_NETLIST]]
link_design $block

# The source set measures the mean clock arrival with the procedures that it
# sources, so the wires come first and are read again after a port load.
# The expanded copy is read as an integrator would, and may source nothing.
if {$role eq "source"} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  rename ::source ::check_source
  proc ::source {args} {
    error "the constraints source [lindex $args end]"
  }
  set messages ""
  set failed [catch {with_output_to_variable messages [list read_sdc $sdc]} result]
  set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  if {$failed || $result ne ""} {
    lappend problems $result
  }
  if {[llength $problems] > 0} {
    check_fail "reading $sdc: [join $problems {; }]"
  }
  foreach name {at_mean_arrival mean_clock_arrival} {
    if {[info commands ::$name] ne ""} {
      check_fail "$name is defined after reading $sdc"
    }
  }
  read_spef $spef
}

# figures of both sessions: the constraints as the timer holds them, worst
# slack, the constraint check and the slack at every port
write_sdc -no_timestamp $out.sdc
with_output_to_variable report {check_setup -verbose}
set lines [lsearch -all -inline -not -exact [split $report \n] ""]
set rows [list [list worst setup [worst_slack -max]] [list worst hold [worst_slack -min]] \
  [list check_setup lines [llength $lines]]]
foreach port [get_ports *] {
  lappend rows [list port [get_full_name $port] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
set channel [open $out.tsv w]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel

if {$role eq "source"} {
  puts "check_sdc: $block $corner source set, [llength $rows] rows in $out.tsv"
  exit 0
}

# The constraints that the timer writes back must match line for line,
# apart from the name of the reference register.
set reference [check_setting CHECK_REFERENCE]
proc constraint_lines {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {\\\n\s*} $text { } text
  regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $text {-reference_pin PIN} text
  return [lsort [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#.*)?$}]]
}
set expected_lines [constraint_lines [check_file $reference.sdc]]
set written_lines [constraint_lines $out.sdc]
if {$expected_lines ne $written_lines} {
  set missing [lmap line $expected_lines {expr {$line in $written_lines ? [continue] : $line}}]
  set extra [lmap line $written_lines {expr {$line in $expected_lines ? [continue] : $line}}]
  check_fail "$block $corner: the constraints differ from the source set, [llength $missing] lines missing such as\
    [lrange $missing 0 2] and [llength $extra] added such as [lrange $extra 0 2]"
}

# The two sessions can name different reference registers. The source set,
# read in plain OpenSTA, counts the clock pins of the partitions and SRAMs
# among the tree's sinks, since without a database it cannot tell a macro;
# the expanded copy names the register that the router picks on the
# database, where the macros are left out. A figure may then differ by the
# gap between the two registers' clock arrivals, measured here at both
# edges of the corner, and that gap is held to CHECK_GAP_NS.
proc reference_pins {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {\\\n\s*} $text { } text
  set pins {}
  foreach line [split $text \n] {
    if {[string first -reference_pin $line] < 0} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\].*\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]} {
      check_fail "$path: a reference register that is not read: $line"
    }
    if {![dict exists $pins $clock] || $pin ni [dict get $pins $clock]} {
      dict lappend pins $clock $pin
    }
  }
  return $pins
}
proc clock_arrival {pin side} {
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    check_fail "reference register $pin is not in the netlist"
  }
  set value [get_property $found arrival_${side}_rise]
  if {![string is double -strict $value]} {
    check_fail "reference register $pin has no $side arrival: $value"
  }
  return $value
}
set gap_limit [check_setting CHECK_GAP_NS]
set source_pins [reference_pins [check_file $reference.sdc]]
set expanded_pins [reference_pins $out.sdc]
if {[lsort [dict keys $source_pins]] ne [lsort [dict keys $expanded_pins]]} {
  check_fail "reference registers are given for clocks [dict keys $source_pins] in the source set and [dict keys $expanded_pins] in the expanded copy"
}
set gap 0.0
set gap_notes {}
dict for {clock pins} $source_pins {
  set others [dict get $expanded_pins $clock]
  if {[llength $pins] != 1 || [llength $others] != 1} {
    check_fail "clock $clock has reference registers $pins in the source set and $others in the expanded copy, not one each"
  }
  set clock_gap 0.0
  foreach side {max min} {
    set clock_gap [expr {max($clock_gap, abs([clock_arrival $pins $side] - [clock_arrival $others $side]))}]
  }
  if {$clock_gap > $gap_limit} {
    check_fail [format "%s %s: the reference registers of %s, %s in the source set and %s in the expanded copy, differ in clock arrival by %.4f ns, over the %.4f ns allowed" \
      $block $corner $clock [lindex $pins 0] [lindex $others 0] $clock_gap $gap_limit]
  }
  set gap [expr {max($gap, $clock_gap)}]
}

# the expanded copy against the source set
set tolerance [expr {[check_setting CHECK_TOLERANCE_NS] + $gap}]
set channel [open [check_file $reference.tsv]]
set reference {}
foreach line [split [string trim [read $channel]] \n] {
  set fields [split $line \t]
  dict set reference [lrange $fields 0 1] [lrange $fields 2 end]
}
close $channel
if {[dict size $reference] != [llength $rows]} {
  check_fail "the source set gives [dict size $reference] rows and the expanded copy [llength $rows]"
}
set largest 0.0
set differing {}
foreach row $rows {
  set key [lrange $row 0 1]
  if {![dict exists $reference $key]} {
    check_fail "the source set has no row $key"
  }
  foreach value [lrange $row 2 end] expected [dict get $reference $key] {
    if {$value eq $expected} {
      continue
    }
    if {[string is double -strict $value] && [string is double -strict $expected]} {
      set difference [expr {abs($value - $expected)}]
      set largest [expr {max($largest, $difference)}]
      if {$difference <= $tolerance} {
        continue
      }
    }
    lappend differing "$key $value against $expected"
  }
}
if {[llength $differing] > 0} {
  check_fail "$block $corner: [llength $differing] figures differ from the source set, such as [lrange $differing 0 4]"
}
puts [format "PASS %s %s: %s read without the sign-off procedures, %d constraints as the source set, %d figures within %.4f ns of it, whose reference registers differ in clock arrival by %.4f ns" \
  $block $corner [file tail $sdc] [llength $written_lines] [llength $rows] $largest $gap]
