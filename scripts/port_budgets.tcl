proc budget_error {message} {
  puts "ERROR: $message"
  exit 1
}

foreach name {PDK_ROOT FLAT_PART_NETLIST FLAT_PART_SDC FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    budget_error "environment variable $name is not set"
  }
}
foreach name {FLAT_PART_NETLIST FLAT_PART_SDC} {
  if {![file isfile $::env($name)]} {
    budget_error "$name: $::env($name) is missing"
  }
}
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $::env(FLAT_PART_NETLIST)
link_design hsr_part
read_sdc $::env(FLAT_PART_SDC)

# The budgets are read back as the timer holds them, one port a line, so
# that every pattern and list of the constraint file is resolved.
set written $out_dir/hsr_part.budgets.sdc
write_sdc $written
set channel [open $written]
set lines [split [read $channel] \n]
close $channel

foreach line $lines {
  if {![regexp {^set_(input|output)_delay\s} $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s+-clock\s+\[get_clocks\s+\{([^\}]+)\}\]((?:\s+-(?:rise|fall|min|max|add_delay))*)\s+\[get_ports\s+\{([^\}]+)\}\]$} \
      $line -> direction value clock options ports]} {
    budget_error "unparsed constraint: $line"
  }
  if {$clock ne "clk"} {
    budget_error "a budget on clock $clock, not clk: $line"
  }
  set sides {}
  foreach side {max min} {
    if {[regexp -- "-$side\\M" $options]} {
      lappend sides $side
    }
  }
  set edges {}
  foreach edge {rise fall} {
    if {[regexp -- "-$edge\\M" $options]} {
      lappend edges $edge
    }
  }
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  if {[llength $edges] == 0} {
    set edges {rise fall}
  }
  foreach port $ports {
    foreach side $sides {
      foreach edge $edges {
        set key [list $port $direction $side $edge]
        if {[info exists budget($key)] && $budget($key) != $value} {
          budget_error "port $port has two $direction -$side budgets"
        }
        set budget($key) $value
      }
    }
  }
}

# every port but the clock has both budgets of its direction
set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  set direction [get_property $port direction]
  set values {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set key [list $name $direction $side $edge]
      if {![info exists budget($key)]} {
        budget_error "port $name has no $direction -$side budget for a $edge"
      }
    }
    if {$budget([list $name $direction $side rise]) != $budget([list $name $direction $side fall])} {
      budget_error "port $name has $direction -$side budgets that differ for rise and fall"
    }
    lappend values $budget([list $name $direction $side rise])
  }
  lappend rows [join [list $name $direction {*}$values] \t]
}
set channel [open $out_dir/budgets.tsv w]
puts $channel [join {port direction max_ns min_ns} \t]
puts $channel [join $rows \n]
close $channel
puts "budgets: [llength [get_ports *]] ports of hsr_part read from $::env(FLAT_PART_SDC)"
