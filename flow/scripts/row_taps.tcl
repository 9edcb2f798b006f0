# A tap in every row that the tap step left without one

# Short rows beside macros can end up with no tap, and cells placed there
# would lie beyond the tap distance. Such a row gets a tap at its west end.

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps_by_y [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_y [$box yMin]]} {
    foreach x [dict get $taps_by_y [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {$tapped} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_[$row getName]"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
utl::info FLW 910 "Added $added taps in rows that had none."
