# Top pins by interface

set block [ord::get_db_block]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set spine_low [[[$block findInst u_bank4] getBBox] yMax]
set spine_high [[[$block findInst u_bank0] getBBox] yMin]
set channel_west [[[$block findInst u_bank5] getBBox] xMax]
set channel_east [[[$block findInst u_bank6] getBBox] xMin]

set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {core_clk ring_clk core_rst_n ring_rst_n}} {
    continue
  }
  switch -regexp -- $name {
    {^in_} { lappend west $name }
    {^(ack|rpt)_} { lappend east $name }
    default { lappend south $name }
  }
}

# Ingress west and acknowledgments and reports east, both within the spine.
# Ring and scan go south, and the clocks and resets come in through the
# channel between the middle banks of the south row (u_bank5 and u_bank6).
set spine "[um $spine_low]-[um $spine_high]"
set_io_pin_constraint -region left:$spine -pin_names $west
set_io_pin_constraint -region right:$spine -pin_names $east
set_io_pin_constraint -region bottom:* -pin_names $south
# The placer may set a pin's middle on the region's edge, so the region
# keeps a micron inside each side of the channel
set inset [$block getDbUnitsPerMicron]
set_io_pin_constraint -region bottom:[um [expr {$channel_west + $inset}]]-[um [expr {$channel_east - $inset}]] \
  -pin_names {core_clk ring_clk core_rst_n ring_rst_n}
