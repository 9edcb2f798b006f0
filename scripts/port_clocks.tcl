# Clock arrival at the port registers of a level, the blocks' own port registers counted under their instances

source [file join [file dirname [info script]] final_session.tcl]

proc ns {value} {
  format %.4f $value
}

# Edge-triggered registers by instance, without clock gates and SRAMs
set register_clock {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell ref_name] in $macro_cells || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  dict set register_clock [get_full_name $cell] $pin
}

# Registers whose D or Q meets a port through logic only. PREFIX keeps those
# inside one block instance.
proc port_registers {inputs outputs {prefix ""}} {
  set found {}
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_full_name [$pin instance]]
    if {[dict exists $::register_clock $cell] && [string match "$prefix*" $cell]} {
      dict set found $cell 1
    }
  }
  return [dict keys $found]
}

# The level's own ports, then each block instance's
set parts [dict create own [port_registers [all_inputs -no_clocks] [all_outputs]]]
foreach instance $block_instances {
  set inputs {}
  set outputs {}
  foreach pin [block_data_pins $instance] {
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  dict set parts $instance [port_registers $inputs $outputs $instance/]
}

# Insertion of the rising edge at a register's clock pin, midway between its
# early and late arrival, by clock. Through an odd number of inverters the
# rise comes from the clock's fall, which is counted from its own edge.
proc insertion {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        dict lappend times $clock [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
      }
    }
    $paths finish
  }
  dict map {clock values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }
}

# Arrivals are found on demand, so a full search comes first
worst_slack -max
set insertions {}
set means {}
dict for {cell pin} $register_clock {
  dict for {clock time} [insertion $pin] {
    dict set insertions $cell $clock $time
    dict lappend means $clock $time
  }
}
set means [dict map {clock times} $means { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]

# Figures by clock. The mean is that of every register of the level, flat,
# from which the port budgets count; each port register must lie within the
# larger of 5% of the period and 30 ps of it.
puts "Port registers by clock (ns)"
set missed 0
set figures {}
foreach clock [lsort [dict keys $means]] {
  set mean [dict get $means $clock]
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  set limit [expr {max(0.05 * $period, 0.030)}]
  set all {}
  set farthest 0.0
  set worst ""
  set over 0
  set seen {}
  dict for {part cells} $parts {
    set times {}
    foreach cell $cells {
      if {![dict exists $insertions $cell $clock] || [dict exists $seen $cell]} {
        continue
      }
      dict set seen $cell 1
      set time [dict get $insertions $cell $clock]
      lappend times $time
      if {abs($time - $mean) > $farthest} {
        set farthest [expr {abs($time - $mean)}]
        set worst $cell
      }
      if {abs($time - $mean) > $limit} {
        incr over
      }
    }
    if {[llength $times]} {
      lappend all {*}$times
      puts [format "  %-9s %-9s %5d port registers, %s to %s" $clock $part [llength $times] \
        [ns [tcl::mathfunc::min {*}$times]] [ns [tcl::mathfunc::max {*}$times]]]
    }
  }
  if {![llength $all]} {
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  set count [llength [lsearch -all -index 1 [lmap {cell clocks} $insertions { list $cell [dict exists $clocks $clock] }] 1]]
  puts [format "  %-9s %-9s %5d port registers of %d, mean of all %s, spread %s, farthest from the mean %s (at most %s) at %s, %d over" \
    $clock all [llength $all] $count [ns $mean] [ns $spread] [ns $farthest] [ns $limit] $worst $over]
  if {$over} {
    incr missed
  }
  lappend figures "$clock mean [ns $mean] spread [ns $spread] off mean [ns $farthest] of [ns $limit]"
}
if {![llength $figures]} {
  puts "no port register is clocked"
  exit 2
}

puts "port_clocks $level $corner: [join $figures {, }] ns: [expr {$missed ? "MISS" : "met"}]"
exit [expr {$missed > 0}]
