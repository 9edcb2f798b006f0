# Copy of a netlist whose scan chain skips one flop
# usage: tclsh scan_skip_flop.tcl NETLIST ORDER CHAIN POSITION OUT

lassign $argv netlist_path order_path chain position out_path
if {$out_path eq "" || $position < 1} {
    puts stderr "usage: scan_skip_flop.tcl NETLIST ORDER CHAIN POSITION(>0) OUT"
    exit 2
}

# Flop at the position and the one before it, from the traced chain order
set flop ""
set skipped ""
set channel [open $order_path]
while {[gets $channel line] >= 0} {
    if {[lindex [split $line] 0] != $chain} continue
    set at [lindex [split $line] 1]
    set name [join [lrange [split $line] 2 end]]
    if {$at == $position - 1} { set skipped $name }
    if {$at == $position} { set flop $name }
}
close $channel
if {$flop eq "" || $skipped eq "" || [llength [split $flop]] != 1 || [llength [split $skipped]] != 1} {
    puts stderr "scan_skip_flop: no scan flops at positions [expr {$position - 1}] and $position of chain $chain"
    exit 1
}

set channel [open $netlist_path]
set text [read $channel]
close $channel

# An instance statement by name: escaped names end in a space
proc statement_span {text name} {
    set start [string first " $name " $text]
    if {$start < 0} {
        set start [string first " $name(" $text]
    }
    if {$start < 0} {
        puts stderr "scan_skip_flop: no instance $name"
        exit 1
    }
    return [list $start [string first ";" $text $start]]
}

proc scan_input {text span} {
    lassign $span start end
    if {![regexp -indices {\.SI\(([^()]*)\)} [string range $text $start $end] -> net]} {
        puts stderr "scan_skip_flop: no SI pin at [string range $text $start [expr {$start + 60}]]"
        exit 1
    }
    return [list [expr {$start + [lindex $net 0]}] [expr {$start + [lindex $net 1]}]]
}

lassign [scan_input $text [statement_span $text $skipped]] first last
set source [string range $text $first $last]
lassign [scan_input $text [statement_span $text $flop]] first last
set target [string range $text $first $last]
set text [string replace $text $first $last $source]

file mkdir [file dirname $out_path]
set channel [open $out_path w]
puts -nonewline $channel $text
close $channel
puts "fault: chain $chain, $flop takes SI from [string trim $source] in place of [string trim $target], skipping $skipped"
