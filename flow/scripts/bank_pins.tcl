# Bank ports, all on the south edge, which faces the spine in both rows

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}
set_io_pin_constraint -region bottom:* -pin_names $ports
