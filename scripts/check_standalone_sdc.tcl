# A stand-alone SDC of one corner held against the constraints that the router wrote with reference pins

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_standalone_sdc: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc stop {message} {
  puts "check_standalone_sdc: $message"
  puts "check_standalone_sdc: could not run"
  exit 2
}

set corner [setting VIEW_CORNER]
set reference_file [setting REFERENCE_SDC]
set standalone_file [setting STANDALONE_SDC]
set spread [setting SPREAD]
set parasitics [setting VIEW_SPEF]
foreach file [list $reference_file $standalone_file $parasitics] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# The routed level at this corner with the handed-off parasitics, timed with
# the stand-alone file, which must read cleanly. Every reference arrival below
# is measured here, never taken from a file's head.
foreach library [setting [string toupper $corner]_LIB_FILES] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $parasitics
if {[catch {read_sdc $standalone_file} message]} {
  stop "$standalone_file does not read: $message"
}

proc arrival {pin side} {
  if {[catch {get_property [get_pins $pin] arrival_${side}_rise} value] || ![string is double -strict $value]} {
    stop "no clock arrival at the reference pin $pin"
  }
  return $value
}

# The options among NAMES that a command gives, or all of them where it gives none
proc flags {options names} {
  set found {}
  foreach name $names {
    if {[regexp "(^| )-${name}( |\$)" $options]} {
      lappend found $name
    }
  }
  return [expr {[llength $found] ? $found : $names}]
}

# Port delays by port, direction, clock, edge and side, each counted from the
# ideal clock edge as the generator counts them. An input gains the reference
# pin's late arrival for setup and its early arrival for hold. An output loses
# the early arrival for setup and the late one for hold. Every other command is
# kept as written, less the library name of a driving cell, which names the
# corner.
proc read_constraints {file} {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set delays {}
  set others {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay } $line -> direction]} {
      dict set others [regsub { -library \S+} $line ""] 1
      continue
    }
    if {![regexp {^set_\w+_delay ([-0-9.]+) (.*)$} $line -> value options] ||
        ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
      stop "cannot read '$line' in $file"
    }
    set offsets {max 0 min 0}
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> pin]} {
      dict set ::flow_references $clock $pin
      if {$direction eq "input"} {
        set offsets [list max [arrival $pin max] min [arrival $pin min]]
      } else {
        set offsets [list max [expr {-[arrival $pin min]}] min [expr {-[arrival $pin max]}]]
      }
    }
    set sides [flags $options {max min}]
    set edges [flags $options {rise fall}]
    set clock_edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
    set ports [regexp -all -inline {\[get_ports \{[^\}]+\}\]} $options]
    if {![llength $ports]} {
      stop "no port in '$line' in $file"
    }
    foreach group $ports {
      regexp {\{([^\}]+)\}} $group -> names
      foreach port $names {
        foreach side $sides {
          foreach edge $edges {
            dict set delays [list $port $direction $clock $clock_edge $side $edge] \
              [expr {$value + [dict get $offsets $side]}]
          }
        }
      }
    }
  }
  return [list $delays $others]
}

set flow_references {}
lassign [read_constraints $reference_file] reference_delays reference_others

# The stand-alone file names in its head the register that each clock's
# budgets count from, with its arrivals
proc clock_of {pin} {
  with_output_to_variable text {report_arrival -digits 4 [get_pins $pin]}
  if {![regexp {\((\S+) \^\) r } $text -> clock]} {
    stop "no clock reaches the reference pin $pin"
  }
  return $clock
}
set standalone_references {}
set channel [open $standalone_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^# budgets from (\S+), reached at ([-0-9.]+) \(early\) and ([-0-9.]+) \(late\)} $line -> pin early late]} {
    dict set standalone_references [clock_of $pin] [list $pin $early $late]
  }
}
close $channel
lassign [read_constraints $standalone_file] standalone_delays standalone_others
set channel [open $standalone_file]
set references [regexp -all -- {-reference_pin} [read $channel]]
close $channel
if {![dict size $reference_delays] || ![dict size $standalone_delays]} {
  stop "a file holds no port delay"
}

# Same ports, clocks and sides in both files. Where the two files count from
# different reference registers, every port of a clock, direction and side is
# moved by the same amount, the difference of the registers' arrivals. Each
# port must lie within SPREAD of its group's median, and the median within
# SPREAD of that difference.
proc expected_move {clock direction side} {
  if {![dict exists $::flow_references $clock]} {
    return 0.0
  }
  if {![dict exists $::standalone_references $clock]} {
    stop "the stand-alone file names no reference register for $clock"
  }
  set flow_pin [dict get $::flow_references $clock]
  set pin [lindex [dict get $::standalone_references $clock] 0]
  if {$direction eq "input"} {
    return [expr {$side eq "max" ? [arrival $pin max] - [arrival $flow_pin max] : [arrival $pin min] - [arrival $flow_pin min]}]
  }
  return [expr {$side eq "max" ? [arrival $flow_pin min] - [arrival $pin min] : [arrival $flow_pin max] - [arrival $pin max]}]
}
set misses {}
dict for {clock entry} $standalone_references {
  lassign $entry pin early late
  foreach side {min max} written [list $early $late] {
    set measured [arrival $pin $side]
    if {abs($written - $measured) > $spread} {
      lappend misses [format "the head gives %s's %s arrival as %.4f ps, and these parasitics give %.4f ps" \
        $pin [expr {$side eq "min" ? "early" : "late"}] $written $measured]
    }
  }
}
if {$references} {
  lappend misses "[file tail $standalone_file] still names $references reference pins"
}
set groups {}
dict for {key value} $reference_delays {
  lassign $key port direction clock clock_edge side edge
  if {![dict exists $standalone_delays $key]} {
    lappend misses "[join $key] is constrained in [file tail $reference_file] alone"
    continue
  }
  dict lappend groups [list $clock $direction $side] [list $key [expr {[dict get $standalone_delays $key] - $value}]]
}
dict for {key value} $standalone_delays {
  if {![dict exists $reference_delays $key]} {
    lappend misses "[join $key] is constrained in [file tail $standalone_file] alone"
  }
}
set summary {}
dict for {group entries} $groups {
  set sorted [lsort -real -index 1 $entries]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
  set widest 0.0
  foreach entry $sorted {
    lassign $entry key difference
    set off [expr {abs($difference - $median)}]
    set widest [expr {max($widest, $off)}]
    if {$off > $spread} {
      lappend misses [format "%s is %.1f ps, and %.1f ps in %s, %.1f ps off the other ports' move" [join $key] \
        [dict get $standalone_delays $key] [dict get $reference_delays $key] [file tail $reference_file] \
        [expr {$difference - $median}]]
    }
  }
  lassign $group clock direction side
  set expected [expected_move $clock $direction $side]
  if {abs($median - $expected) > $spread} {
    lappend misses [format "%s delays moved by %.2f ps, where the reference registers differ by %.2f ps" \
      [join $group] $median $expected]
  }
  lappend summary [format "  %-32s %+7.2f ps against %+7.2f ps, ports within %.2f ps of it (%d delays)" \
    "[join $group] moved" $median $expected $widest [llength $entries]]
}
foreach {own other name} [list $reference_others $standalone_others $reference_file \
                               $standalone_others $reference_others $standalone_file] {
  foreach line [dict keys $own] {
    if {![dict exists $other $line] && ![string match "current_design *" $line]} {
      lappend misses "only in [file tail $name]: $line"
    }
  }
}

puts "[file tail $standalone_file] against [file tail $reference_file], $corner corner"
puts "  parasitics [file tail $parasitics]"
dict for {clock pin} $flow_references {
  if {[dict exists $standalone_references $clock]} {
    set here [lindex [dict get $standalone_references $clock] 0]
    puts [format "  %s: %s here at %.4f and %.4f ps, %s in %s" $clock $here \
      [arrival $here min] [arrival $here max] $pin [file tail $reference_file]]
  }
}
puts "  $spread ps allowed between a group's ports, and between its move and the reference registers' difference"
puts [join $summary \n]
puts [format "  %-32s %d" "other commands" [dict size $reference_others]]
puts [format "  %-32s %d" "misses" [llength $misses]]
foreach miss [lrange $misses 0 19] {
  puts "  MISS $miss"
}
if {[llength $misses] > 20} {
  puts "  ... and [expr {[llength $misses] - 20}] more"
}
if {[llength $misses]} {
  puts "check_standalone_sdc: MISS"
  exit 1
}
puts "check_standalone_sdc: met"
