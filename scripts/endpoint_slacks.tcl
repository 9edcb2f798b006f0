# Hold and setup slack of every path end within SLACK_WINDOW (ns) of zero, of
# one level in one mode and corner, with the parasitics that SPEF names: the
# measure of how far the router's extraction reads from sign-off's

source [file join [file dirname [info script]] final_session.tcl]

set window [setting SLACK_WINDOW 0.1]
set table [setting SLACK_TABLE]
set channel [open $table w]
set rows 0
foreach {side check} {min hold max setup} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $window -sort_by_slack]
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    puts $channel [join [list $check $pin [format %.2f [expr {[get_property $end slack] * 1000.0}]]] \t]
    incr rows
  }
}
close $channel
puts "endpoint_slacks $level $mode $corner: $rows path ends within $window ns, $table"
