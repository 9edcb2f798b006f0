# Constraints of one mode at one corner, with the port budgets written out as plain numbers

# The port budgets count from the mean clock arrival at the registers, which
# the constraints' helper finds as a reference pin on the built tree. A
# hand-off file can't name that pin for a timer that sees the level as a
# block, and its arrival differs by corner, so each file holds one corner and
# counts its delays from the ideal clock edge at the port.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "standalone_sdc: $name is not set"
    exit 2
  }
  return $::env($name)
}

set corner [setting VIEW_CORNER]
set mode_sdc [setting MODE_SDC]
set written [setting SDC_WRITTEN]
set standalone [setting SDC_OUT]
set parasitics [setting VIEW_SPEF]

# Routed level at this corner alone, with the parasitics that are handed off
foreach library [setting [string toupper $corner]_LIB_FILES] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $mode_sdc
write_sdc -digits 4 $written

# Commands of the written file, continuation lines joined
set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel

# Early and late arrival of the rising clock at a reference pin
proc arrival {pin side} {
  set value [get_property [get_pins $pin] arrival_${side}_rise]
  if {![string is double -strict $value]} {
    puts "standalone_sdc: no arrival at $pin"
    exit 2
  }
  return $value
}

# An input delay counts from the reference's launch, late for setup and early
# for hold, as the timer takes it. An output delay comes off the reference's
# capture, early for setup and late for hold. The timer also gives an output
# back the clock path that its register shares with the reference, which no
# plain number can hold, so an output here is stricter than at sign-off by up
# to the reference's spread between early and late.
set lines {}
set references {}
foreach line [split $text \n] {
  if {![regexp {^set_(input|output)_delay\s} $line -> direction] || ![string match "*-reference_pin*" $line]} {
    lappend lines $line
    continue
  }
  if {![regexp {^set_\w+_delay ([-0-9.]+) (.*)$} $line -> value rest] ||
      ![regexp {^(.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $rest -> before pin after]} {
    puts "standalone_sdc: cannot read '$line'"
    exit 2
  }
  if {[string match "*-clock_fall*" $rest]} {
    puts "standalone_sdc: a falling reference edge is not handled: '$line'"
    exit 2
  }
  set sides {}
  if {[regexp {(^| )-max( |$)} $before$after]} {
    lappend sides max
  }
  if {[regexp {(^| )-min( |$)} $before$after]} {
    lappend sides min
  }
  set options "$before$after"
  if {![llength $sides]} {
    set sides {max min}
    set options "$before -max$after"
  }
  foreach side $sides {
    if {$direction eq "input"} {
      set offset [arrival $pin $side]
    } else {
      set offset [expr {-[arrival $pin [expr {$side eq "max" ? "min" : "max"}]]}]
    }
    if {[llength $sides] == 2 && $side eq "min"} {
      set options [string map {" -max" " -min"} $options]
    }
    lappend lines [format "set_%s_delay %.4f %s" $direction [expr {$value + $offset}] $options]
  }
  dict set references $pin 1
}

# Header with the reference registers and their arrivals at this corner
set channel [open $standalone w]
puts $channel "# [file rootname [file tail $mode_sdc]] at the $corner corner, port delays counted from the ideal clock edge"
foreach pin [dict keys $references] {
  puts $channel [format "# budgets from %s, reached at %.4f (early) and %.4f (late)" \
    $pin [arrival $pin min] [arrival $pin max]]
}
puts $channel [join $lines \n]
close $channel
puts "standalone_sdc: $standalone, [llength [dict keys $references]] reference registers"
