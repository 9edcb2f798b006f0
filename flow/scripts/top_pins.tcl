# Top pins by interface

set block [ord::get_db_block]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set spine_low [[[$block findInst u_bank4] getBBox] yMax]
set spine_high [[[$block findInst u_bank0] getBBox] yMin]

# The south row of banks sits on the core's south edge, so cells can stand
# next to a south pin only in the three channels between those banks. Every
# input and output gets a buffer next to its pin (pin_buffers.tcl), so the
# south pins go into the channels, each a micron inside the banks' edges
# (the placer may set a pin's middle on the region's edge), on M5 and M7.
set south_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] <= $spine_low} {
    lappend south_row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
  }
}
set south_row [lsort -integer -index 0 $south_row]
set inset [$block getDbUnitsPerMicron]
set channels {}
foreach west [lrange $south_row 0 end-1] east [lrange $south_row 1 end] {
  lappend channels [list [expr {[lindex $west 1] + $inset}] [expr {[lindex $east 0] - $inset}]]
}
if {[llength $channels] != 3} {
  utl::error FLW 990 "Expected three channels in the south row, found [llength $channels]."
}
lassign $channels channel_west channel_middle channel_east
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# The bank whose scan chain a scan bit belongs to, by the order of the
# chains: the top's chains first, then each bank's in turn
proc scan_bank {bit} {
  set first $::mqe_top_scan_chains
  if {$bit < $first} {
    return ""
  }
  return u_bank[expr {($bit - $first) / $::mqe_bank_scan_chains}]
}
set ::mqe_top_scan_chains 6
set ::mqe_bank_scan_chains 6

set west {}
set east {}
set groups [dict create west {} middle {} east {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^in_} $name]} {
    lappend west $name
  } elseif {[regexp {^(ack|rpt)_} $name]} {
    lappend east $name
  } elseif {[regexp {^ring_(in|out)_} $name]} {
    # The ring node stands at the west end of the spine
    dict lappend groups west $name
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind bit] && [scan_bank $bit] ne ""} {
    # A bank's chain enters through the channel on its side of the die
    set bank [$block findInst [scan_bank $bit]]
    set center [expr {([[$bank getBBox] xMin] + [[$bank getBBox] xMax]) / 2}]
    dict lappend groups [expr {$center < $die_middle ? "middle" : "east"}] $name
  } else {
    # Clocks, resets, scan controls and the top's own chains
    dict lappend groups middle $name
  }
}

# Ingress west and acknowledgments and reports east, both within the spine
set spine "[um $spine_low]-[um $spine_high]"
set_io_pin_constraint -region left:$spine -pin_names $west
set_io_pin_constraint -region right:$spine -pin_names $east
foreach group {west middle east} channel [list $channel_west $channel_middle $channel_east] {
  set names [dict get $groups $group]
  set_io_pin_constraint -region bottom:[um [lindex $channel 0]]-[um [lindex $channel 1]] -pin_names $names
  utl::info FLW 991 [format "%d pins in the %s south channel, %.2f to %.2f um." \
    [llength $names] $group [um [lindex $channel 0]] [um [lindex $channel 1]]]
}
