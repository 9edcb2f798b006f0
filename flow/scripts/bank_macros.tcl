# Bank memories in one row along the north edge, all R0 with their pins west

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macro_number {inst} {
  regexp {(\d+)[^0-9]*$} [$inst getName] -> number
  return $number
}

proc sort_by_number {insts} {
  return [lsort -command {apply {{a b} {expr {[macro_number $a] - [macro_number $b]}}}} $insts]
}

# Macros by role
set book {}
set slot {}
set index {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp -nocase {book} $name]} {
    lappend book $inst
  } elseif {[regexp -nocase {slot} $name]} {
    lappend slot $inst
  } elseif {[regexp -nocase {index} $name]} {
    lappend index $inst
  } else {
    utl::error FLW 901 "Macro $name is neither book, slot nor index memory."
  }
}
set book [sort_by_number $book]
set slot [sort_by_number $slot]
set index [sort_by_number $index]

# West to east: index, slot, the book over the crossing datapath, slot, index
set half_slot [expr {[llength $slot] / 2}]
set half_index [expr {[llength $index] / 2}]
set row [concat \
  [lrange $index 0 [expr {$half_index - 1}]] \
  [lrange $slot 0 [expr {$half_slot - 1}]] \
  $book \
  [lrange $slot $half_slot end] \
  [lrange $index $half_index end]]

# Each macro's channel lies on its west (pin) side, for the pin wires and
# the hold buffers, and the channels share the width that the macros leave
set macro_width 0
foreach inst $row {
  incr macro_width [[$inst getMaster] getWidth]
}
set core_width [expr {[$core xMax] - [$core xMin]}]
set channel [expr {($core_width - $macro_width) / [llength $row]}]
if {$channel < 2 * $dbu} {
  utl::error FLW 902 "Macro channels of [expr {double($channel) / $dbu}] um are too narrow for pins and hold buffers."
}
utl::info FLW 903 "[llength $row] macros, channels of [format %.2f [expr {double($channel) / $dbu}]] um."

# Macros on the placement sites and the M3 and M4 track grids
set x_grid [expr {round(0.108 * $dbu)}]
set y_grid [expr {round(0.048 * $dbu)}]
set x [$core xMin]
foreach inst $row {
  set master [$inst getMaster]
  set x_macro [expr {(($x + $channel) / $x_grid) * $x_grid}]
  set y_macro [expr {(([$core yMax] - [$master getHeight]) / $y_grid) * $y_grid}]
  place_macro -macro_name [$inst getName] -exact -orientation R0 \
    -location [list [expr {double($x_macro) / $dbu}] [expr {double($y_macro) / $dbu}]]
  $inst setPlacementStatus FIRM
  set x [expr {$x_macro + [$master getWidth]}]
}

