# Setup and hold of the engine flat, with every bank's own netlist and parasitics, in one mode and corner

source [file join [file dirname [info script]] final_session.tcl]

proc ns {value} {
  format %.4f $value
}

# The path end of least slack among ENDS
proc worst_end {ends} {
  lindex [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0
}

# Slack of the whole design
puts "Slack (ns)"
set missed 0
set figures {}
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  puts [format "  %-6s WNS %9s  TNS %10s  %d endpoints below 0" $check [ns $worst] [ns $total] $failing]
  if {$worst < 0} {
    incr missed
  }
  lappend figures "$check WNS [ns $worst] TNS [ns $total]"
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set end [worst_end $ends]
  if {$end ne ""} {
    puts [format "  %-6s worst path %s to %s" "" [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}

# Worst path through each group of the banks' data ports, over every instance
set groups {}
foreach instance $block_instances {
  foreach pin [block_data_pins $instance] {
    regsub {\[\d+\]$} [get_property $pin name] {} bus
    dict lappend groups "$bus [get_property $pin direction]" $pin
  }
}
puts "Worst paths across the banks' edge (ns)"
puts [format "  %-22s %-6s %9s  %s" port side slack path]
set crossing {}
dict for {group pins} [lsort -stride 2 -index 0 $groups] {
  lappend crossing {*}$pins
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts [format "  %-22s %-6s %9s" $group $check "no timed path"]
      continue
    }
    set end [worst_end $ends]
    puts [format "  %-22s %-6s %9s  %s to %s" $group $check [ns [sta::time_sta_ui [$end slack]]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Full reports of the worst crossing paths
set report [file join $work paths.txt]
puts "Worst crossing paths in full: $report"
report_checks -through $crossing -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 4 > $report
report_checks -through $crossing -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 4 >> $report

puts "flat_timing $mode $corner: [join $figures {, }] ns: [expr {$missed ? "MISS" : "met"}]"
exit [expr {$missed > 0}]
