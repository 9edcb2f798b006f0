# Faulty copy of a routed database for the floorplan check: one signal wire where no signal may run

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# The bank gets a wire on M7, above its top layer. The engine gets one on M3
# straight across the keep-out of the voltage monitor.
if {[$block getName] eq "mqe_bank"} {
  set layer [$tech findLayer M7]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  set from [list [expr {[$core xMin] + 2000}] $y]
  set to [list [expr {[$core xMin] + 12000}] $y]
  set name high_wire
} else {
  set keepout ""
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set keepout [$blockage getBBox]
    }
  }
  if {$keepout eq ""} {
    puts "no keep-out in [$block getName]"
    exit 1
  }
  set layer [$tech findLayer M3]
  set x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
  set from [list $x [expr {[$keepout yMin] - 1000}]]
  set to [list $x [expr {[$keepout yMax] + 1000}]]
  set name keepout_wire
}

set net [odb::dbNet_create $block fault_$name]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint {*}$from
$encoder addPoint {*}$to
$encoder end
puts "fault wire: [$net getName] on [$layer getName] from $from to $to"
write_db $::env(FAULT_DIR)/[$block getName]_$name.odb
