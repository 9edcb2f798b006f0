# A buffer next to every signal pin, before global placement
#
# Each input pin but the clocks' drives one buffer and nothing else, and
# each output pin is driven by one buffer alone. The buffer stands next to
# its pin, and both the buffer and the net between it and the pin are
# dont_touch, so that no later repair resizes, removes, moves onto another
# net or pads them. The pin then carries a few microns of wire and one cell
# input, whatever the logic behind it, and a driver or load outside sees the
# same pin at every corner.
#
# The buffers stand fixed at their pins through global placement (the
# flow's own port buffers are off, DONT_BUFFER_PORTS), so that the placer
# pulls the port registers towards the pins. pin_buffers_placed.tcl then
# hands them to detailed placement, which legalizes them where they stand.
# Placed after global placement instead, the buffers left the port
# registers in the middle of the spine: the outputs then took 807 repeaters
# between their registers and their pin buffers, against 359 in release 1.2
# (run r37).
#
# A clock port feeds its tree, whose first buffer tree_repair.tcl moves next
# to the pin once the tree is built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell $::env(PIN_BUFFER_CELL)
if {[[ord::get_db] findMaster $cell] eq "NULL"} {
  utl::error FLW 992 "No cell $cell for the pin buffers."
}

# The point of the core nearest the pin's middle, half a micron inside
proc pin_buffer_location {bterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set inset [expr {$dbu / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - 2 * $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - 2 * $inset)}]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set inputs 0
set outputs 0
set skipped {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set name [$bterm getName]
  if {$name in $clock_ports} {
    continue
  }
  if {[llength [$net getITerms]] == 0} {
    lappend skipped $name
    continue
  }
  set location [pin_buffer_location $bterm]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location $location \
      -buffer_name pin_in_buffer -net_name pin_in_net
    incr inputs
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -buffer_cell $cell -load_pins [get_ports $name] -location $location \
      -buffer_name pin_out_buffer -net_name pin_out_net
    incr outputs
  } else {
    lappend skipped $name
    continue
  }
  # The pin's net now holds the pin and the buffer alone
  set net [$bterm getNet]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
    utl::error FLW 993 "Pin $name: its net [$net getName] holds [llength [$net getITerms]] cell pins after buffering."
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
if {[llength $skipped]} {
  utl::warn FLW 994 "No buffer at [llength $skipped] pins without cells or of other directions: [lrange $skipped 0 9]"
}
utl::info FLW 995 "Pin buffers ($cell): $inputs inputs and $outputs outputs, fixed at their pins for global placement."
