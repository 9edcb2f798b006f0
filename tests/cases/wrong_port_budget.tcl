# Copy of a stand-alone SDC with 100 ps more on in_valid's setup delay, without ack_ready's hold delay,
# and with every ring_clk output setup delay 5 ps shorter

lassign $argv source_path target_path
set channel [open $source_path]
set lines [split [read $channel] \n]
close $channel

set raised 0
set dropped 0
set shifted 0
set kept {}
foreach line $lines {
  if {[regexp {^set_output_delay ([-0-9.]+) (-clock \[get_clocks \{ring_clk\}\] -max .*)$} $line -> value rest]} {
    set line [format "set_output_delay %.4f %s" [expr {$value - 5}] $rest]
    incr shifted
  } elseif {[regexp {^set_input_delay ([-0-9.]+) (.* -max .*\[get_ports \{in_valid\}\])$} $line -> value rest]} {
    set line [format "set_input_delay %.4f %s" [expr {$value + 100}] $rest]
    incr raised
  } elseif {[regexp {^set_input_delay .* -min .*\[get_ports \{ack_ready\}\]$} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$raised != 1 || $dropped != 1 || $shifted == 0} {
  puts "in_valid's setup delay, ack_ready's hold delay or a ring_clk output delay not found in $source_path"
  exit 1
}

set channel [open $target_path w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "fault: in_valid's setup delay 100 ps longer, ack_ready's hold delay left out, $shifted ring_clk output setup delays 5 ps shorter"
