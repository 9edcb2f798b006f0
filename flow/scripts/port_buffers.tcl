# A buffer at every port that meets logic, after the last repairs that may
# take buffers out. Runs on the global route and routes the new nets.

set block [ord::get_db_block]
set port_cell BUFx4_ASAP7_75t_R

proc is_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Ports whose net reaches a cell other than a buffer. A tie cell's output
# never switches, and the clock ports feed their trees.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  set tied 0
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
    if {![is_buffer $iterm]} {
      incr logic
    }
  }
  if {$tied || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT" && $logic > 0} {
    lappend inputs $bterm
  } elseif {[$bterm getIoType] eq "OUTPUT" && ($logic > 0 || [llength [$net getITerms]] > 1)} {
    lappend outputs $bterm
  }
}

if {[llength $inputs] + [llength $outputs] > 0} {
  global_route -start_incremental

  # An input's buffer takes over all its loads, and an output's buffer
  # drives the port alone. Each starts at its pin.
  foreach bterm $inputs {
    insert_buffer -buffer_cell $port_cell -net [get_nets [[$bterm getNet] getName]] \
      -location [pin_location $bterm] -buffer_name port_buffer -net_name port_net
    utl::info FLW 980 "Buffer on input [$bterm getName]."
  }
  foreach bterm $outputs {
    insert_buffer -buffer_cell $port_cell -load_pins [get_ports [$bterm getName]] \
      -location [pin_location $bterm] -buffer_name port_buffer -net_name port_net
    utl::info FLW 980 "Buffer on output [$bterm getName]."
  }

  detailed_placement
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
utl::info FLW 981 "[llength $inputs] input and [llength $outputs] output ports buffered."
