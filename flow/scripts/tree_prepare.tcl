# Clock wire values and memory clock pins before the clock tree

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 and above, mostly M5 (19 ohm/um)
set_wire_rc -clock -layer M5

# The tree builder gives memories a tree of their own, clocked well ahead of
# the registers, and their hold then costs many buffers. Their clock pins come
# off the clock net here, and tree_repair.tcl hangs them on the register tree.
set ::memory_clock_pins {}
foreach cell [get_cells -filter "is_memory==1"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 960 "Took [llength $::memory_clock_pins] memory clock pins off the clock nets."
