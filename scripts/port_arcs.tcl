# Port arcs of a level at one corner, from its routed netlist with
# parasitics (the engine flat, with its banks) or from its timing view: input
# setup and hold, and early and late clock to output, for every port bit

# Every figure counts from the clock edge at the clock port, as a view's arcs
# do. Both sources are timed alike: the mode's clocks, derates, case analysis,
# loads and port exceptions, a driving cell on each data input, no
# uncertainty, and a delay of 0 at each port against the clock that the
# router's constraints give it. A port's slack then gives its figures.

source [file join [file dirname [info script]] final_load.tcl]

set mode_sdc [setting SDC]
set router_sdc [setting ROUTER_SDC]
set table [setting ARC_TABLE]
read_file constraints $mode_sdc
read_file "port clocks" $router_sdc

# Joined lines of a constraints file
proc sdc_lines {path} {
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  return [split $text \n]
}

# Each port's clocks, in the order the router's constraints give them
set port_clocks {}
foreach line [sdc_lines $router_sdc] {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]\s*$} $line -> clock port]} {
    if {![dict exists $port_clocks $port] || $clock ni [dict get $port_clocks $port]} {
      dict lappend port_clocks $port $clock
    }
  }
}
if {[dict size $port_clocks] < 2} {
  puts "no port delays in $router_sdc"
  exit 2
}

set source [expr {$view eq "none" ? "netlist" : "view"}]

# The measure's constraints
set measure [file join $work measure.sdc]
set channel [open $measure w]
foreach line [sdc_lines $mode_sdc] {
  set line [string trim $line]
  if {[regexp {^(create_clock|set_timing_derate|set_case_analysis) } $line]} {
    puts $channel $line
  } elseif {[regexp {^set_driving_cell } $line]} {
    puts $channel [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
  } elseif {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line]
            && ![regexp {get_(pins|cells|nets)} $line]} {
    puts $channel $line
  }
}
set ports [lsort -dictionary [dict keys $port_clocks]]
foreach port $ports {
  if {[get_ports -quiet $port] eq ""} {
    puts "no port $port in the $source"
    exit 2
  }
  set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "input" : "output"}]
  set add ""
  foreach clock [dict get $port_clocks $port] {
    puts $channel "set_${direction}_delay 0 -clock $clock $add\[get_ports {$port}\]"
    set add "-add_delay "
  }
}
close $channel
puts "Measured from the $source with $measure"
read_sdc $measure
set clock_ports {}
foreach clock [all_clocks] {
  set_propagated_clock $clock
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $pin]]
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set_cmd_units -time ps -capacitance fF

# Contexts: a load on every output (fF) and a slew at the clock ports (ps).
# A netlist is timed at one load a session, set before its parasitics are
# read (OUTPUT_LOAD, scripts/final_load.tcl); a view at every load.
set loads [setting ARC_LOADS "0.5 4 16"]
set slews [setting ARC_SLEWS "5 40"]
if {$source eq "netlist" && ([llength $loads] != 1 || [lindex $loads 0] ne $output_load)} {
  puts "a netlist session takes one load, its OUTPUT_LOAD: ARC_LOADS is '$loads', OUTPUT_LOAD '$output_load'"
  exit 2
}

# A figure for each port, edge of the port's data and context. Inputs: setup
# is the period less the setup slack, hold the hold slack's opposite.
# Outputs: clock to output is the arrival at its latest and at its earliest.
# A side with no path is written as none.
proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return $value
}

set channel [open $table w]
set rows 0
set contexts {}
foreach load $loads {
 if {$source eq "view"} {
   set_load $load [all_outputs]
 }
 foreach slew $slews {
  set context $load/$slew
  lappend contexts $context
  set_input_transition $slew $clock_ports
  # A full update first: a first property read of an arrival on a view
  # with clock tree arcs stopped the timer
  worst_slack -max
  worst_slack -min
  foreach port $ports {
    set object [get_ports $port]
    set clock [lindex [dict get $port_clocks $port] 0]
    set period [get_property [get_clocks $clock] period]
    set direction [get_property $object direction]
    set pin [sta::get_port_pin $object]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set late [pin_figure $pin slack_max_$edge]
        set early [pin_figure $pin slack_min_$edge]
        set figures [list setup [expr {$late eq "none" ? "none" : $period - $late}] \
                          hold [expr {$early eq "none" ? "none" : -$early}]]
      } else {
        set figures [list late [pin_figure $pin arrival_max_$edge] early [pin_figure $pin arrival_min_$edge]]
      }
      foreach {kind value} $figures {
        if {$value ne "none"} {
          set value [format %.2f $value]
        }
        puts $channel [join [list $port $clock ${kind}_$edge $context $value] \t]
        incr rows
      }
    }
  }
 }
}
close $channel
puts "port_arcs $level $corner $source: [llength $ports] ports, [llength $contexts] contexts, $rows figures, $table"
