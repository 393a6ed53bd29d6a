proc arrival_fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {ARRIVAL_CORNER ARRIVAL_LIBS ARRIVAL_NETLIST ARRIVAL_SPEF ARRIVAL_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    arrival_fail "environment variable $name is not set"
  }
}
set corner $::env(ARRIVAL_CORNER)
set sdc $::env(ARRIVAL_SDC)

foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design hsr_top
read_spef $::env(ARRIVAL_SPEF)
read_sdc $sdc
report_checks -path_delay max -group_path_count 1 > /dev/null

# the reference register of each clock, as the expanded copy names it
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
foreach clock {clk cfg_clk} {
  set pin ""
  foreach line $lines {
    if {[string first "get_clocks {$clock}\]" $line] >= 0 && [regexp {reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      break
    }
  }
  if {$pin eq ""} {
    arrival_fail "$sdc names no reference register of $clock"
  }
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    arrival_fail "reference register $pin is not in the netlist"
  }
  set late [get_property $found arrival_max_rise]
  set early [get_property $found arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    arrival_fail "reference register $pin has no arrival"
  }
  puts [format "arrival %s %s: %.4f ns late, %.4f ns early, at %s" $corner $clock $late $early $pin]
}
