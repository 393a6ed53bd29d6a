lassign $argv source target top
set ports [lrange $argv 3 end]
if {$target eq "" || [llength $ports] == 0} {
  puts stderr "usage: tclsh drop_ports.tcl IN.v OUT.v TOP PORT.."
  exit 2
}

set channel [open $source]
set text [read $channel]
close $channel

# module header
set pattern "module\\s+[string map {\\ \\\\} $top]\\s*\\(\[^;\]*\\);"
if {![regexp -indices $pattern $text header]} {
  puts stderr "drop_ports: module $top not found in $source"
  exit 1
}
lassign $header first last
set head [string range $text $first $last]
regexp {^([^(]*\()(.*)(\)\s*;)$} $head -> opening list closing
set kept {}
set dropped {}
foreach name [split $list ,] {
  set name [string trim $name]
  if {$name in $ports} {
    lappend dropped $name
  } else {
    lappend kept $name
  }
}
foreach port $ports {
  if {$port ni $dropped} {
    puts stderr "drop_ports: $top has no port $port"
    exit 1
  }
}
set head "$opening[join $kept {, }]$closing"

# declarations of the module, up to its end
set body_end [string first endmodule $text $last]
set body [string range $text [expr {$last + 1}] [expr {$body_end - 1}]]
foreach port $ports {
  set name [string map {\\ \\\\ [ \\[ ] \\] . \\.} $port]
  set count [regsub -line "^(\\s*)output(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?)$name\\s*;" $body "\\1wire\\2$port;" body]
  if {$count != 1} {
    puts stderr "drop_ports: no single output declaration of $port in $top"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$first - 1}]]
puts -nonewline $channel $head
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
puts "drop_ports: $top without [join $ports {, }]"
