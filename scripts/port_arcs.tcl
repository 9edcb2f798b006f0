# Setup and hold at the engine's inputs and clock to output at its outputs, from the routed database or from its timing model

# Every figure counts from the clock edge at the clock port, as a model's arcs
# do. Both sources are timed with the constraints that the model was written
# from, less the port delays, the uncertainty and the resets' exceptions, and
# with a delay of 0 at each port below. A port's slack then gives its figure.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_arcs: $name is not set"
    exit 2
  }
  return $::env($name)
}

set source [setting ARC_SOURCE]
set corner [setting VIEW_CORNER]
set views_sdc [setting VIEWS_SDC]
set netlist [setting NETLIST]
set table [setting ARC_TABLE]

# A few ports of each interface, with the clock of the logic behind them
set ports {
  in_valid core_clk in_data[0] core_clk in_data[255] core_clk in_ready core_clk
  ack_valid[0] core_clk ack_data[0] core_clk ack_data[95] core_clk ack_ready core_clk
  rpt_valid core_clk rpt_data[0] core_clk rpt_data[127] core_clk rpt_ready core_clk
  ring_in_valid ring_clk ring_in_data[0] ring_clk ring_in_ready ring_clk
  ring_out_valid ring_clk ring_out_data[0] ring_clk
  scan_in[0] core_clk scan_in[5] ring_clk scan_out[0] core_clk scan_out[5] ring_clk
  core_rst_n core_clk ring_rst_n ring_clk
}

if {$source eq "database"} {
  foreach library [setting [string toupper $corner]_LIB_FILES] {
    read_liberty $library
  }
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$source eq "model"} {
  # The model as one instance under a wrapper with the routed netlist's ports
  set model [setting MODEL_LIB]
  read_liberty $model
  set channel [open $netlist]
  set header [read $channel 20000]
  close $channel
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+;} $header]
  set names [lmap declaration $declarations { string trimright [lindex $declaration end] ";" }]
  if {[llength $names] < 2} {
    puts "port_arcs: no port declarations at the head of $netlist"
    exit 2
  }
  set wrapper [file rootname $table].v
  set channel [open $wrapper w]
  puts $channel "module mqe_engine_model ([join $names {, }]);"
  puts $channel [join [lmap declaration $declarations { string trim $declaration }] \n]
  puts $channel "mqe_engine u_engine ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design mqe_engine_model
} else {
  puts "port_arcs: ARC_SOURCE is database or model, not $source"
  exit 2
}

# Constraints for the measure
set channel [open $views_sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set measure [file rootname $table].sdc
set channel [open $measure w]
foreach line [split $text \n] {
  if {[regexp {^(set_input_delay|set_output_delay|set_clock_uncertainty|current_design) } $line]} {
    continue
  }
  if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line] && [string match "*get_ports*" $line]} {
    continue
  }
  puts $channel $line
}
foreach {port clock} $ports {
  if {[get_ports $port] eq ""} {
    puts "port_arcs: no port $port"
    exit 2
  }
  set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "input" : "output"}]
  puts $channel "set_${direction}_delay 0 -clock $clock \[get_ports {$port}\]"
}
close $channel
read_sdc $measure
set sta_recovery_removal_checks_enabled 1

# Inputs: setup is the period less the setup slack, hold the hold slack's
# opposite. Outputs: clock to output is the period less the setup slack at
# its latest and the hold slack at its earliest. A side with no check is
# written as none.
proc figure {slack value} {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  return [format %.1f $value]
}

set channel [open $table w]
foreach {port clock} $ports {
  set object [get_ports $port]
  set period [get_property [get_clocks $clock] period]
  set late [get_property $object slack_max]
  set early [get_property $object slack_min]
  if {[get_property $object direction] eq "input"} {
    puts $channel [join [list $port $clock setup [figure $late [expr {$period - $late}]]] \t]
    puts $channel [join [list $port $clock hold [figure $early [expr {-$early}]]] \t]
  } else {
    puts $channel [join [list $port $clock "clock to output, late" [figure $late [expr {$period - $late}]]] \t]
    puts $channel [join [list $port $clock "clock to output, early" [figure $early $early]] \t]
  }
}
close $channel
puts "port_arcs: $source, [expr {[llength $ports] / 2}] ports, $table"
