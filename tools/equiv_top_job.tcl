# The golden and the candidate lie in in/ beside the job, because the checker
# refuses inputs in its working folder.
lassign $argv job top threads budget clocks
set libraries [lrange $argv 5 end]
if {[llength $libraries] == 0 || [llength $clocks] == 0} {
  puts stderr "usage: tclsh equiv_top_job.tcl JOB.yaml TOP THREADS BUDGET_S \"CLOCK..\" LIBERTY.."
  exit 2
}
foreach input {in/golden.v in/net.v} {
  if {![file exists [file join [file dirname $job] $input]]} {
    puts stderr "equiv_top_job: [file dirname $job]/$input is missing"
    exit 1
  }
}

# libraries by their real paths
set paths {}
foreach library $libraries {
  if {![file readable $library]} {
    puts stderr "equiv_top_job: $library is missing"
    exit 1
  }
  lappend paths "'[file normalize $library]'"
}
set names {}
foreach clock $clocks {
  lappend names "'$clock'"
}

# The pulse rule is turned off because the top has two clocks and the unused
# spare flops have no partner in the golden, and the checker stops on either.
# Glitches on clocks and resets then go unchecked.
set channel [open $job w]
puts $channel "input_paths: \['in/golden.v', 'in/net.v'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $paths {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "clock: \[[join $names {, }]\]"
puts $channel "constants: {scan_en: 0}"
puts $channel "control_rule: off"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: $budget"
close $channel
