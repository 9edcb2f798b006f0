# Copy of a stand-alone SDC with 100 ps more on in_valid's setup delay and without ack_ready's hold delay

lassign $argv source_path target_path
set channel [open $source_path]
set lines [split [read $channel] \n]
close $channel

set raised 0
set dropped 0
set kept {}
foreach line $lines {
  if {[regexp {^set_input_delay ([-0-9.]+) (.* -max .*\[get_ports \{in_valid\}\])$} $line -> value rest]} {
    set line [format "set_input_delay %.4f %s" [expr {$value + 100}] $rest]
    incr raised
  } elseif {[regexp {^set_input_delay .* -min .*\[get_ports \{ack_ready\}\]$} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$raised != 1 || $dropped != 1} {
  puts "in_valid's setup delay or ack_ready's hold delay not found once in $source_path"
  exit 1
}

set channel [open $target_path w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "fault: in_valid's setup delay 100 ps longer, ack_ready's hold delay left out"
