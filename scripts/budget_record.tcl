#!/usr/bin/env tclsh

proc record_error {message} {
  puts stderr "ERROR: $message"
  exit 1
}

if {[llength $argv] ni {3 4}} {
  record_error "usage: budget_record.tcl BEFORE_DIR|- FLAT_DIR RECORD \[TARGET\]"
}
lassign $argv before_dir flat_dir record target
set section [expr {[info exists ::env(FLAT_RECORD_SECTION)] && $::env(FLAT_RECORD_SECTION) ne "" ? $::env(FLAT_RECORD_SECTION) : "Timing budgets"}]
if {$target eq ""} {
  set target flat-record
}

# A BEFORE_DIR of - records the first budgets alone, ahead of the revision.
set runs_shown [expr {$before_dir eq "-" ? {after} : {before after}}]

# rows of a tab-separated table with a known header
proc read_table {file header} {
  if {![file isfile $file]} {
    record_error "$file is missing"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne [join $header \t]} {
    record_error "$file does not start with the header [join $header {, }]"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      record_error "$file: unparsed line: $line"
    }
    lappend rows $fields
  }
  if {[llength $rows] == 0} {
    record_error "$file has no rows"
  }
  return $rows
}

proc number {text file} {
  if {![string is double -strict $text]} {
    record_error "$file: '$text' is not a number"
  }
  return $text
}

# port and bit of a port name
proc split_port {port} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $port -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $port ""]
}

# date, note and input sums of a run
proc read_run {flat_dir} {
  set run_file $flat_dir/run.txt
  if {![file isfile $run_file]} {
    record_error "$run_file is missing"
  }
  set channel [open $run_file]
  set run [dict create note ""]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(date|note): ?(.*)$} $line -> key value]} {
      dict set run $key $value
    } elseif {[regexp {^([0-9a-f]{64})  (\S+)$} $line -> sum path]} {
      dict set run inputs $path $sum
    } elseif {[string trim $line] ne ""} {
      record_error "$run_file: unparsed line: $line"
    }
  }
  close $channel
  if {![dict exists $run date] || ![dict exists $run inputs]} {
    record_error "$run_file names no date or no inputs"
  }
  return $run
}
if {"before" in $runs_shown} {
  set runs(before) [read_run $before_dir]
}
set runs(after) [read_run $flat_dir]

# budgets as the constraints set them, by bus
proc read_budgets {flat_dir} {
  set budget_file $flat_dir/budgets.tsv
  set buses {}
  foreach row [read_table $budget_file {port direction max_ns min_ns}] {
    lassign $row port direction late early
    lassign [split_port $port] bus bit
    if {![dict exists $buses $bus]} {
      dict set buses $bus [dict create direction $direction max {} min {} bits 0]
    } elseif {[dict get $buses $bus direction] ne $direction} {
      record_error "$budget_file: bits of $bus differ in direction"
    }
    dict update buses $bus facts {
      dict lappend facts max [number $late $budget_file]
      dict lappend facts min [number $early $budget_file]
      dict incr facts bits
    }
  }
  return $buses
}
set budgets(after) [read_budgets $flat_dir]
if {"before" in $runs_shown} {
  set budgets(before) [read_budgets $before_dir]
  if {[lsort [dict keys $budgets(before)]] ne [lsort [dict keys $budgets(after)]]} {
    record_error "the two runs' constraint sets name different ports"
  }
}

# in the order of the interface's port table, other ports after them
set order {rst_n scan_mode scan_en scan_in scan_out part_index bc_valid bc_start bc_end bc_data dr_pull dr_valid dr_data pt_in pt_out}
set ranked {}
dict for {bus facts} $budgets(after) {
  set rank [lsearch -exact $order $bus]
  lappend ranked [list [expr {$rank < 0 ? [llength $order] : $rank}] $bus]
}
set bus_order [lmap entry [lsort -integer -index 0 [lsort -index 1 $ranked]] {lindex $entry 1}]

# worst bit of each bus and instance, setup from ss and hold from ff
set instances {u_part0 u_part1 u_part2 u_part3}
proc read_slacks {flat_dir buses name} {
  upvar worst worst
  set negative {}
  foreach {side corner} {setup ss hold ff} {
    set file $flat_dir/timing/$corner/ports.tsv
    set count 0
    foreach row [read_table $file {instance port direction setup_ns hold_ns state}] {
      lassign $row instance port direction setup hold state
      lassign [split_port $port] bus bit
      if {$instance ni $::instances || ![dict exists $buses $bus]} {
        record_error "$file names $instance/$port, which has no budget"
      }
      incr count
      set key [list $name $side $bus $instance]
      if {$state eq "constant"} {
        if {![info exists worst($key)]} {
          set worst($key) constant
        }
        continue
      }
      if {$state ne "timed"} {
        set worst($key) untimed
        lappend negative "$instance/$port has no timed $side path"
        continue
      }
      set slack [number [set $side] $file]
      if {$slack < 0} {
        lappend negative [format "%s/%s %s %.3f ns" $instance $port $side $slack]
      }
      if {![info exists worst($key)] || $worst($key) eq "constant" ||
          ($worst($key) ne "untimed" && $slack < [lindex $worst($key) 0])} {
        set worst($key) [list $slack $bit]
      }
    }
    set expected 0
    dict for {bus facts} $buses {
      incr expected [expr {[dict get $facts bits] * [llength $::instances]}]
    }
    if {$count != $expected} {
      record_error "$file holds $count port bits, not the $expected that the budgets and four instances give"
    }
  }
  return $negative
}
if {"before" in $runs_shown} {
  set negatives(before) [read_slacks $before_dir $budgets(before) before]
}
set negatives(after) [read_slacks $flat_dir $budgets(after) after]

proc budget_text {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$low == $high} {
    return [format %.2f $low]
  }
  return [format "%.2f to %.2f" $low $high]
}

proc slack_text {entry} {
  if {$entry in {constant untimed}} {
    return $entry
  }
  lassign $entry slack bit
  return [format "%.3f%s" $slack [expr {$bit eq "" ? "" : " ($bit)"}]]
}

proc bus_name {bus bits} {
  if {$bits > 1} {
    return "``$bus\[[expr {$bits - 1}]:0\]``"
  }
  return "``$bus``"
}

proc input_table {run} {
  set text {}
  set width [tcl::mathfunc::max 40 {*}[lmap path [dict keys [dict get $run inputs]] {expr {[string length $path] + 4}}]]
  set rule "[string repeat = $width] ================"
  lappend text $rule [format "%-${width}s %s" file "SHA-256, first 16"] $rule
  dict for {path sum} [dict get $run inputs] {
    lappend text [format "%-${width}s %s" "``$path``" [string range $sum 0 15]]
  }
  lappend text $rule ""
  return $text
}

# the record
set text {}
lappend text "Partition port budgets" "======================" ""
if {$runs_shown eq "after"} {
  lappend text "This record is generated by ``scripts/budget_record.tcl`` (``make $target``) from the flat run of [dict get $runs(after) date] and is not edited by hand. It holds the partition's first budgets, ahead of their single revision." ""
  lappend text "Each row gives a port of ``hsr_part`` with its budget, and beside it the flat slack of the port in each of the four instances, taken from both levels' netlists with extracted parasitics and the top's functional constraints. An input is judged at its loads inside the instance and an output at its loads outside, so only paths through the port count. For a bus the worst bit is given, with its index. Slack is in ns."
  lappend text ""
  set input_titles {"Inputs of the run:"}
} else {
  lappend text "This record is generated by ``scripts/budget_record.tcl`` (``make $target``) from two flat runs and is not edited by hand. The first is the run that the single revision of the partition's budgets came from, [dict get $runs(before) date], whose tables are kept in ``[string trimright $before_dir /]/``. The second is the flat run of [dict get $runs(after) date] on the layouts built with the revised constraint set. The revision itself is given in Specification, section $section." ""
  lappend text "Each row gives a port of ``hsr_part`` with its budget before and after the revision, and beside each the flat slack of the port in each of the four instances, taken from both levels' netlists with extracted parasitics and the top's functional constraints. An input is judged at its loads inside the instance and an output at its loads outside, so only paths through the port count. For a bus the worst bit is given, with its index. Slack is in ns."
  lappend text ""
  set input_titles {"Inputs of the run before the revision:" "Inputs of the run after the revision:"}
}
foreach name $runs_shown title $input_titles {
  if {[dict get $runs($name) note] ne ""} {
    lappend text [dict get $runs($name) note] ""
  }
  lappend text $title "" {*}[input_table $runs($name)]
}

# a run's columns are named after it only where two runs are shown
foreach {side title budget_side budget_title} {
  setup "Setup at ss" max "``-max``"
  hold "Hold at ff" min "``-min``"
} {
  lappend text $title [string repeat - [string length $title]] ""
  lappend text ".. list-table::" "   :header-rows: 1" ""
  lappend text "   * - port"
  foreach name $runs_shown {
    set suffix [expr {[llength $runs_shown] > 1 ? " $name" : ""}]
    lappend text "     - budget $budget_title$suffix"
    foreach instance $instances {
      lappend text "     - ``$instance``$suffix"
    }
  }
  foreach bus $bus_order {
    set facts [dict get $budgets(after) $bus]
    lappend text "   * - [bus_name $bus [dict get $facts bits]], [dict get $facts direction]"
    foreach name $runs_shown {
      lappend text "     - [budget_text [dict get $budgets($name) $bus $budget_side]]"
      foreach instance $instances {
        lappend text "     - [slack_text $worst([list $name $side $bus $instance])]"
      }
    }
  }
  lappend text ""
}

lappend text "Result" "------" ""
lappend text "The specification's exit criterion asks for nonnegative flat slack on every partition port in all four instances. Ports shown as constant are held by the top's case analysis or tied, and have no timed path in functional mode."
lappend text ""
foreach name $runs_shown {
  set negative $negatives($name)
  set run [expr {[llength $runs_shown] > 1 ? "the run $name the revision" : "this run"}]
  if {[llength $negative] == 0} {
    lappend text "In $run every timed port bit has nonnegative setup slack at ss and hold slack at ff in all four instances."
  } else {
    lappend text "In $run [llength $negative] [expr {[llength $negative] == 1 ? "port bit misses" : "port bits miss"}] it:" ""
    foreach miss [lrange $negative 0 49] {
      lappend text "- $miss"
    }
    if {[llength $negative] > 50} {
      lappend text "- and [expr {[llength $negative] - 50}] more, listed in the run's port tables"
    }
  }
  lappend text ""
}

set channel [open $record w]
puts $channel [join [lrange $text 0 end-1] \n]
close $channel
if {[llength $runs_shown] > 1} {
  puts "record: $record, [llength $negatives(after)] port bits with negative or no slack after the revision"
} else {
  puts "record: $record, [llength $negatives(after)] port bits with negative or no slack"
  foreach miss $negatives(after) {
    puts "MISS $miss"
  }
  exit [expr {[llength $negatives(after)] > 0}]
}
