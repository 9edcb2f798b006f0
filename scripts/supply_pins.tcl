# M8 supply straps as pin shapes of the engine's abstract, beside the grid's own pins on M9

# The grid writes pins on its top layer only, so the M8 straps are added here,
# to a copy of the routed database that serves the views alone
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M8]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set terms [$net getBTerms]
  if {[llength $terms] != 1} {
    puts "supply_pins: $name has [llength $terms] terminals, where one was expected"
    exit 1
  }
  set pin [odb::dbBPin_create [lindex $terms 0]]
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8" || [$wire getWireShapeType] ne "STRIPE"} {
        continue
      }
      odb::dbBox_create $pin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      incr count
    }
  }
  $pin setPlacementStatus FIRM
  puts "supply_pins: $name, $count straps on M8"
  if {!$count} {
    puts "supply_pins: $name has no strap on M8"
    exit 1
  }
}

write_db $::env(RESULTS_DIR)/6_final_views.odb
