# The reference, the netlist and the synthesis stages lie in in/ beside the
# job, because the checker refuses inputs in its working folder.
lassign $argv job top liberty threads budget
if {$budget eq ""} {
  puts stderr "usage: tclsh equiv_job.tcl JOB.yaml TOP LIBERTY THREADS BUDGET_S"
  exit 2
}
foreach input {in/ref.v in/ref.v.boxes in/net.v in/stages} {
  if {![file exists [file join [file dirname $job] $input]]} {
    puts stderr "equiv_job: [file dirname $job]/$input is missing"
    exit 1
  }
}

set channel [open $job w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \['$liberty'\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk'\]"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: $budget"
close $channel
