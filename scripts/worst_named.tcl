# named paths: a name, the start ports and the end cells by pattern
# The output register's enable is its clock gate and the flops that the
# transfer holds, and the signature's store strobe is the store gate.
set named_paths {
  "res_ready to the output register's enable" {res_ready}
    {u_merger/u_output_gate.* u_merger/res_valid* u_merger/res_first* u_merger/res_last*}
  "res_ready to the signature's store strobe" {res_ready}
    {u_signature/u_store_gate.*}
}
set named_ports {res_ready}

# registered copies of the start ports, which may be absent, are left out
# of their other loads
set named_copies {u_merger/ready_copy* u_signature/ready_copy*}
set named_levels {hsr_top flat}
set named_header {name endpoints misses slack data skew startpoint endpoint}
set script_dir [file dirname [info script]]

# Run in tclsh, the script writes the record of scripts/worst_paths.tcl and
# adds a section on the named paths. Run in the timer, it times one level
# at one corner with that script, then the named paths at the same level.
if {[llength [info commands find_timing_paths]] == 0} {
  if {[llength $argv] ni {2 3}} {
    puts "ERROR: usage: tclsh worst_named.tcl WORK_DIR RECORD \[TARGET\]"
    exit 1
  }
  lassign $argv work_dir record target
  if {[catch {exec [info nameofexecutable] [file join $script_dir worst_paths.tcl] {*}$argv} output]} {
    puts $output
    exit 1
  }
  puts $output

  proc record_error {message} {
    puts "ERROR: $message"
    exit 1
  }

  # rows of each session, other loads of the start ports last
  set row_names [concat [lmap {name ports patterns} $named_paths {set name}] [list "registered copies" "other loads"]]
  set misses {}
  set others {}
  foreach level $named_levels {
    foreach {side corner} {setup ss hold ff} {
      set file $work_dir/$level/$corner/named.tsv
      if {![file isfile $file]} {
        record_error "$file is missing"
      }
      set channel [open $file]
      set lines [split [string trimright [read $channel] \n] \n]
      close $channel
      if {[lindex $lines 0] ne [join $named_header \t]} {
        record_error "$file does not start with the header [join $named_header {, }]"
      }
      if {[llength $lines] != [llength $row_names] + 1} {
        record_error "$file holds [expr {[llength $lines] - 1}] rows, not [llength $row_names]"
      }
      foreach line [lrange $lines 1 end] name $row_names {
        set fields [split $line \t]
        if {[llength $fields] != [llength $named_header] || [lindex $fields 0] ne $name} {
          record_error "$file: unparsed line: $line"
        }
        set row [dict create]
        foreach key $named_header value $fields {
          dict set row $key $value
        }
        foreach key {endpoints misses} {
          if {![string is digit -strict [dict get $row $key]]} {
            record_error "$file: $name has $key '[dict get $row $key]'"
          }
        }
        if {[dict get $row endpoints] > 0 && ![string is double -strict [dict get $row slack]]} {
          record_error "$file: $name has no slack"
        }
        set result($level,$side,$name) $row
      }
    }
  }

  set text {}
  lappend text "Named paths" "-----------" ""
  lappend text "The design review of the 100 MHz grade lets ``res_ready`` reach only two loads in the transfer cycle, the output register's enable and the signature's store strobe, and has their paths placed and timed first. This section is added by ``scripts/worst_named.tcl`` from the same sessions. The output register's enable is taken as the merger's output clock gate and the ``res_valid``, ``res_first`` and ``res_last`` flops, and the store strobe as the signature's store gate. The last two rows count the flops that register ``res_ready`` itself (``ready_copy`` in the merger and the signature unit), and every other endpoint that it reaches in its cycle."
  lappend text ""
  lappend text ".. list-table::" "   :header-rows: 1" "   :widths: 16 20 10 32 10 12" ""
  lappend text "   * - level" "     - path" "     - setup at ss" "     - setup path" "     - hold at ff" "     - endpoints"
  foreach level $named_levels title {"Top level" "Flat"} {
    foreach name $row_names {
      set setup $result($level,setup,$name)
      set hold $result($level,hold,$name)
      set label $name
      if {$name in {"registered copies" "other loads"}} {
        set label "$name of ``res_ready``"
      }
      lappend text "   * - $title" "     - $label"
      foreach row [list $setup $hold] side {setup hold} {
        if {[dict get $row endpoints] == 0} {
          lappend text "     - none"
        } else {
          lappend text "     - [format %+.3f [dict get $row slack]]"
        }
        if {$side eq "setup"} {
          if {[dict get $row endpoints] == 0} {
            lappend text "     -"
          } else {
            set skew [dict get $row skew]
            lappend text "     - ``[dict get $row startpoint]`` to ``[dict get $row endpoint]``" "" \
              "       data [format %.3f [dict get $row data]], [expr {$skew eq "-" ? "skew not counted" : "skew $skew"}]"
          }
        }
      }
      lappend text "     - [dict get $setup endpoints] / [dict get $hold endpoints]"
      foreach side {setup hold} row [list $setup $hold] {
        if {[dict get $row misses] > 0} {
          lappend misses [format "%s, %s: %d %s endpoints below zero, worst %+.3f ns" $title $name \
            [dict get $row misses] $side [dict get $row slack]]
        }
      }
      if {$name eq "other loads" && [dict get $setup endpoints] > 0} {
        set channel [open $work_dir/$level/ss/other_loads.txt]
        set loads [lmap line [split [string trim [read $channel]] \n] {lindex [split $line \t] 0}]
        close $channel
        lappend others [list $title [dict get $setup endpoints] [lrange $loads 0 2]]
      }
    }
  }
  lappend text ""
  if {[llength $misses] == 0} {
    lappend text "In this run both named paths have nonnegative setup slack at ss and hold slack at ff at both levels."
  } else {
    lappend text "In this run some named paths miss:" ""
    foreach miss $misses {
      lappend text "- $miss"
    }
  }
  lappend text ""
  if {[llength $others] == 0} {
    lappend text "In this run ``res_ready`` reaches no other endpoint in its cycle."
  } else {
    lappend text "In this run ``res_ready`` reaches other endpoints in its cycle, which the review leaves to a registered copy, and each is a miss. Each session's ``other_loads.txt`` names them." ""
    foreach other $others {
      lassign $other title count loads
      lappend text [format "- %s, %d endpoints, such as %s" $title $count [join [lmap load $loads {string cat `` $load ``}] {, }]]
      lappend misses [format "%s, res_ready reaches %d other endpoints in its cycle, such as %s" $title $count [join $loads {, }]]
    }
  }
  lappend text ""

  # the section goes ahead of the notes
  set channel [open $record]
  set lines [split [read $channel] \n]
  close $channel
  set at [lsearch -exact $lines "Notes"]
  if {$at < 0 || [lindex $lines [expr {$at + 1}]] ne "-----"} {
    record_error "$record has no section Notes"
  }
  set channel [open $record.new w]
  puts -nonewline $channel [join [concat [lrange $lines 0 [expr {$at - 1}]] $text [lrange $lines $at end]] \n]
  close $channel
  file rename -force $record.new $record
  puts "worst paths: named paths added to $record"

  # every class miss of the sessions too, with its worst slack
  foreach level {hsr_part hsr_top flat} title {"Partition level" "Top level" "Flat"} {
    foreach {side corner} {setup ss hold ff} {
      set channel [open $work_dir/$level/$corner/classes.tsv]
      set lines [split [string trimright [read $channel] \n] \n]
      close $channel
      foreach line [lrange $lines 1 end] {
        lassign [split $line \t] name endpoints class_misses slack
        if {$class_misses > 0} {
          lappend misses [format "%s, %s: %d %s endpoints below zero, worst %+.3f ns" $title $name $class_misses $side $slack]
        }
      }
    }
  }
  foreach miss $misses {
    puts "MISS $miss"
  }
  exit [expr {[llength $misses] > 0}]
}

source [file join $script_dir worst_paths.tcl]

# cells of the level by pattern, each pattern matching at least one
proc named_cells {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched 0
    foreach cell $::level_cells {
      if {[string match $pattern [get_full_name $cell]]} {
        lappend found $cell
        incr matched
      }
    }
    if {$matched == 0} {
      level_error "no cell of $::level matches $pattern"
    }
  }
  return $found
}

# figures of the worst path of a set, as a row
proc named_row {name ends} {
  set misses 0
  set worst ""
  dict for {key end} $ends {
    if {[lindex $end 0] < 0} {
      incr misses
    }
    if {$worst eq "" || [lindex $end 0] < [lindex $worst 0]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return [list $name 0 0 - - - - -]
  }
  lassign $worst slack startpoint endpoint
  with_output_to_variable report {
    report_checks -path_delay $::delay -from $startpoint -to $endpoint -format full -digits 3
  }
  puts $::named_channel "$name, $::side at $::corner\n$report"
  set figures [path_figures $report]
  set skew [dict get $figures skew]
  if {$skew ne "-"} {
    set skew [format %+.3f $skew]
  }
  return [list $name [dict size $ends] $misses [format %.4f $slack] [format %.3f [dict get $figures data]] $skew \
    [get_full_name $startpoint] [get_full_name $endpoint]]
}

# named paths at the levels that hold their start ports
if {$level in $named_levels} {
  set start_ports [level_ports $named_ports]
  set named_channel [open $out_dir/named_paths.rpt w]
  set rows {}
  set taken [dict create]
  foreach {name ports patterns} $named_paths {
    set ends [class_paths $delay [list [list [list -from [level_ports $ports] -to [named_cells $patterns]] "" 0]]]
    if {[dict size $ends] == 0} {
      level_error "no timed path for $name"
    }
    foreach key [dict keys $ends] {
      dict set taken $key 1
    }
    set row [named_row $name $ends]
    lappend rows $row
    puts [format "worst: named %-44s %8.3f  %s to %s, %d endpoints" $name [lindex $row 3] [lindex $row 6] \
      [lindex $row 7] [lindex $row 1]]
  }

  # its registered copies, then every other endpoint of the start ports
  set copy_cells {}
  foreach pattern $named_copies {
    foreach cell $level_cells {
      if {[string match $pattern [get_full_name $cell]]} {
        lappend copy_cells $cell
      }
    }
  }
  set copies [dict create]
  if {[llength $copy_cells] > 0} {
    set copies [class_paths $delay [list [list [list -from $start_ports -to $copy_cells] "" 0]]]
  }
  foreach key [dict keys $copies] {
    dict set taken $key 1
  }
  set row [named_row "registered copies" $copies]
  lappend rows $row
  if {[dict size $copies] > 0} {
    puts [format "worst: named %-44s %8.3f  %d endpoints" "registered copies of $named_ports" [lindex $row 3] [dict size $copies]]
  } else {
    puts "worst: named registered copies of $named_ports: none"
  }

  set others [dict create]
  dict for {key end} [class_paths $delay [list [list [list -from $start_ports] "" 0]]] {
    if {![dict exists $taken $key]} {
      dict set others $key $end
    }
  }
  set row [named_row "other loads" $others]
  lappend rows $row
  if {[dict size $others] > 0} {
    puts [format "worst: named %-44s %8.3f  %d endpoints, such as %s" "other loads of $named_ports" [lindex $row 3] \
      [dict size $others] [join [lrange [lsort [dict keys $others]] 0 2] {, }]]
  } else {
    puts "worst: named other loads of $named_ports: none"
  }
  close $named_channel

  set channel [open $out_dir/other_loads.txt w]
  foreach key [lsort [dict keys $others]] {
    puts $channel [format "%s\t%.4f" $key [lindex [dict get $others $key] 0]]
  }
  close $channel

  set channel [open $out_dir/named.tsv.new w]
  puts $channel [join $named_header \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  file rename -force $out_dir/named.tsv.new $out_dir/named.tsv
}
