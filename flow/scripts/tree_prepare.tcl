# Clock wire values and memory clock pins before the clock tree

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 and above, mostly M5 (19 ohm/um)
set_wire_rc -clock -layer M5

# The tree builder gives memories a tree of their own, clocked well ahead of
# the registers, and their hold then costs many buffers. Their clock pins come
# off the clock net here, and tree_repair.tcl hangs them on the register tree.
# A memory behind its own clock gate keeps the gate: the gate moves beside the
# memory's clock pin, and its clock pin comes off the net instead.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach cell [get_cells -filter "is_memory==1"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
    set inst [$block findInst [get_full_name $cell]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set memory_pin [list [$inst getName] [[$iterm getMTerm] getName]]

    set gate "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        set gate [$other getInst]
      }
    }
    if {$gate ne "NULL" && [llength [$net getITerms]] == 2} {
      set box [$iterm getBBox]
      $gate setLocation [expr {[$box xMin] - [[$gate getMaster] getWidth] - [$block getDbUnitsPerMicron]}] [$box yMin]
      $gate setPlacementStatus PLACED
      set iterm [$gate findITerm CLK]
      set net [$iterm getNet]
      lappend ::memory_clock_pins [list [$gate getName] CLK [$net getName] {*}$memory_pin]
    } else {
      lappend ::memory_clock_pins [list {*}$memory_pin [$net getName] {*}$memory_pin]
    }
    $iterm disconnect
  }
}
utl::info FLW 960 "Took [llength $::memory_clock_pins] memory clock pins off the clock nets."
