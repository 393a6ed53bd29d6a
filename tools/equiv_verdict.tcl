# Exit 0 on a full proof, 1 on a proved difference, 2 on anything else.
package require json

lassign $argv folder label
if {$label eq ""} {
  puts stderr "usage: tclsh equiv_verdict.tcl FOLDER LABEL"
  exit 2
}

proc stop {text} {
  global label
  puts "equivalence: $label: $text"
  exit 2
}

# exit status and report
if {[catch {open [file join $folder exit]} channel]} {
  stop "no exit status in $folder"
}
set status [string trim [read $channel]]
close $channel
if {[catch {open [file join $folder report.json]} channel]} {
  stop "no report in $folder (checker exit $status)"
}
set text [read $channel]
close $channel
if {[catch {json::json2dict $text} report]} {
  stop "report.json of $folder does not parse"
}

# points
if {[catch {
  set verdict [dict get $report verdict]
  set comparison [dict get $report comparison]
  set comparable [dict get $comparison compare_points_comparable]
  set compared [dict get $comparison compare_points_compared]
  set differences [dict get $comparison differences_found]
  set wall [format %.1f [dict get $report resources wall_s]]
  set open 0
  foreach design [dict get $report designs] {
    set points [dict get $design compare_points]
    foreach key {open broken agreed_open} {
      incr open [dict get $points $key]
    }
    dict for {key count} [dict get $points skipped] {
      incr open $count
    }
  }
} message]} {
  stop "report.json of $folder lacks a field ($message)"
}
set line "$verdict, $compared of $comparable points compared, $open open or skipped, $wall s"

if {$status == 0 && $verdict eq "EQUIVALENT" && $comparable > 0 && $compared == $comparable
    && $open == 0 && $differences == 0} {
  puts "equivalence: $label: $line"
  exit 0
}
if {$status == 1 && $verdict eq "NOT-EQUIVALENT" && $differences > 0} {
  set first [dict get [lindex [dict get $comparison differences] 0] golden]
  puts "equivalence: $label: $line, $differences differing (first $first)"
  exit 1
}
set why [dict get $report why]
stop "$line, checker exit $status[expr {$why eq {} ? {} : ", $why"}]"
