# Derives the single revision of the partition port budgets from the
# top-side figures of a flat run (timing/ss/outside.tsv and
# timing/ff/outside.tsv) and prints the derivation table of the
# specification and the set_input_delay and set_output_delay figures.
#
#   tclsh scripts/budget_revision.tcl FLAT_DIR PERIOD_NS UNCERTAINTY_NS FIRST_MAX_NS
#
# A group that no row of the tables matches, a missing table or an
# unparsed row is an error, so the script never prints a partial table.

proc fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}

if {[llength $argv] != 4} {
  fail "usage: budget_revision.tcl FLAT_DIR PERIOD_NS UNCERTAINTY_NS FIRST_MAX_NS"
}
lassign $argv flat_dir period uncertainty first_max

set setup_margin 0.5
set hold_margin 0.1
set grid 0.05
set first_min(input) 0.1
set first_min(output) -0.1

# pt_out feeds the next instance's pt_in, whose budget bounds it; the wire
# between them, less their clock offset, is given this much
set pt_wire_allowance 0.2

# groups as in release 1.0's revision: name, direction, port patterns
set groups {
  bc_data input {bc_data}
  {bc_valid, bc_start, bc_end} input {bc_valid bc_start bc_end}
  dr_pull input {dr_pull}
  dr_valid output {dr_valid}
  dr_data output {dr_data}
  pt_in input {pt_in}
  pt_out output {pt_out}
  rst_n input {rst_n}
  scan_in input {scan_in}
  scan_out output {scan_out}
}
set instances {u_part0 u_part1 u_part2 u_part3}

# read the tables
foreach corner {ss ff} {
  set file [file join $flat_dir timing $corner outside.tsv]
  if {![file readable $file]} {
    fail "$file is missing"
  }
  set channel [open $file]
  set header [gets $channel]
  if {$header ne "instance\tport\tdirection\tmean_clock_ns\toutside_max_ns\toutside_min_ns\town_max_ns\town_min_ns"} {
    fail "$file: unexpected header"
  }
  set rows 0
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 8} {
      fail "$file: unparsed row: $line"
    }
    lassign $fields instance port direction mean outside_max outside_min own_max own_min
    foreach value [list $outside_max $outside_min] {
      if {![string is double -strict $value]} {
        fail "$file: unparsed figure in row: $line"
      }
    }
    regexp {^([a-z_]+)} $port -> base
    set figure($corner,$instance,$port) [list $outside_max $outside_min]
    set own($corner,$instance,$port) $own_max
    lappend bits($corner,$base) $port
    incr rows
  }
  close $channel
  if {$rows == 0} {
    fail "$file holds no rows"
  }
}

proc round_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc round_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# worst figure of a group in one instance, with its port bit
proc worst {corner instance patterns kind} {
  upvar #0 figure figure bits bits
  set best {}
  set best_port {}
  foreach base $patterns {
    if {![info exists bits($corner,$base)]} {
      fail "no row of $base at $corner"
    }
    foreach port [lsort -unique $bits($corner,$base)] {
      if {![info exists figure($corner,$instance,$port)]} {
        continue
      }
      lassign $figure($corner,$instance,$port) outside_max outside_min
      if {$kind eq "max"} {
        if {$best eq "" || $outside_max > $best} {
          set best $outside_max
          set best_port $port
        }
      } elseif {$best eq "" || $outside_min < $best} {
        set best $outside_min
        set best_port $port
      }
    }
  }
  if {$best eq ""} {
    fail "no row of $patterns in $instance at $corner"
  }
  return [list $best $best_port]
}

# the wire between neighbours: pt_in's top-side figure in instance n + 1
# less pt_out's own delay in instance n, bit by bit
set pt_wire {}
foreach instance [lrange $instances 1 end] previous [lrange $instances 0 end-1] {
  foreach port [lsort -unique $bits(ss,pt_in)] {
    regsub {^pt_in} $port pt_out out_port
    if {![info exists figure(ss,$instance,$port)] || ![info exists own(ss,$previous,$out_port)]} {
      fail "no pt row of $port in $instance or $out_port in $previous"
    }
    set wire [expr {[lindex $figure(ss,$instance,$port) 0] - $own(ss,$previous,$out_port)}]
    if {$pt_wire eq "" || $wire > $pt_wire} {
      set pt_wire $wire
      set pt_wire_at "$previous.$out_port to $instance.$port"
    }
  }
}

# derivation
foreach {name direction patterns} $groups {
  set late {}
  set early {}
  set max_cells {}
  set min_cells {}
  foreach instance $instances {
    lassign [worst ss $instance $patterns max] value port
    lappend max_cells [format %.2f $value]
    lappend late $value
    lassign [worst ff $instance $patterns min] value port
    lappend min_cells [format %.2f $value]
    lappend early $value
  }
  set latest [tcl::mathfunc::max {*}$late]
  set earliest [tcl::mathfunc::min {*}$early]
  set revised_max [round_up [expr {$latest + $setup_margin}] $grid]
  set revised_min [round_down [expr {$earliest - $hold_margin}] $grid]
  set derived($name) [list $direction $max_cells $revised_max $min_cells $revised_min $latest $earliest]
}
lassign $derived(pt_in) - - pt_in_max
set pt_out_max [round_up [expr {$period - $uncertainty - $pt_in_max + $pt_wire_allowance}] $grid]
lset derived(pt_out) 2 $pt_out_max

puts [format "pt wire: at most %.3f ns at ss (%s), allowance %.2f ns" $pt_wire $pt_wire_at $pt_wire_allowance]
puts [format "pt_out -max: %.2f - %.2f - %.2f + %.2f = %.2f ns" $period $uncertainty $pt_in_max $pt_wire_allowance \
  [expr {$period - $uncertainty - $pt_in_max + $pt_wire_allowance}]]
puts ""
puts "group\tdir\tfirst -max\tflat at ss, u_part0 to 3\trevised -max\tfirst -min\tflat at ff, u_part0 to 3\trevised -min\tlatest at ss\tearliest at ff"
foreach {name direction patterns} $groups {
  lassign $derived($name) direction max_cells revised_max min_cells revised_min latest earliest
  puts [join [list $name [string range $direction 0 end-3] [format %.1f $first_max] $max_cells [format %.2f $revised_max] \
    [format %.1f $first_min($direction)] $min_cells [format %.2f $revised_min] [format %.3f $latest] [format %.3f $earliest]] "\t"]
}
