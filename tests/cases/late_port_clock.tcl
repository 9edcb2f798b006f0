# Copy of the bank's final netlist whose ent_ready register is clocked through eight more buffers

lassign $argv source_path target_path
set channel [open $source_path]
set text [read $channel]
close $channel

# The register's clock pin moves to the end of the chain
set register {\u_input.ent_ready$_SDFF_PP0_ }
set at [string first $register $text]
if {$at < 0 || ![regexp -start $at -indices {\.CLK\(([^)]+)\)} $text -> net_span]} {
  puts "no clock pin of $register in $source_path"
  exit 1
}
set clock_net [string range $text {*}$net_span]
set text [string replace $text {*}$net_span late_clock_8]

set chain ""
set previous $clock_net
for {set stage 1} {$stage <= 8} {incr stage} {
  append chain " wire late_clock_$stage;\n"
  append chain " BUFx2_ASAP7_75t_R late_clock_buffer_$stage (.A($previous),\n    .Y(late_clock_$stage));\n"
  set previous late_clock_$stage
}
set end [string last endmodule $text]
set text [string replace $text $end $end+8 "${chain}endmodule"]

set channel [open $target_path w]
puts -nonewline $channel $text
close $channel
puts "fault: $register clocked from $clock_net through 8 buffers"
