# Banks in two rows of four along the spine, and the monitor's keep-out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_bank(\d)$} [$inst getName] -> number]} {
    dict set banks $number $inst
  }
}
if {[dict size $banks] != 8} {
  utl::error FLW 951 "Found [dict size $banks] bank instances, not 8."
}

# u_bank0 to u_bank3 west to east in the north row, R0, and u_bank4 to
# u_bank7 below them in the south row, mirrored (MX), so that every bank's
# port edge faces the spine. The outline leaves equal channels in a row.
set bank_width [[[dict get $banks 0] getMaster] getWidth]
set bank_height [[[dict get $banks 0] getMaster] getHeight]
set pitch [expr {([$core dx] - $bank_width) / 3}]
if {$pitch - $bank_width > 12 * $dbu} {
  utl::error FLW 952 "Channels of [expr {double($pitch - $bank_width) / $dbu}] um are wider than 12 um."
}

# place_macro rounds x up to the 48 nm placement grid, which pushed the east
# column 24 nm out of the core: round each column down to that grid instead
set grid [expr {round(0.048 * $dbu)}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {double(([$core xMin] + $column * $pitch) / $grid * $grid) / $dbu}]
  set north [dict get $banks $column]
  set south [dict get $banks [expr {$column + 4}]]
  place_macro -macro_name [$north getName] -orientation R0 \
    -location [list $x [expr {double([$core yMax] - $bank_height) / $dbu}]]
  place_macro -macro_name [$south getName] -orientation MX \
    -location [list $x [expr {double([$core yMin]) / $dbu}]]
  $north setPlacementStatus FIRM
  $south setPlacementStatus FIRM
}

# Keep-out of the process and voltage monitor, 30 x 30 um, in the middle of
# the spine three quarters of the way east: no cells and no M1 to M4 wires.
# Rows under it are cut, so that no rail crosses it either.
set size [expr {30 * $dbu}]
set spine_low [[[dict get $banks 4] getBBox] yMax]
set spine_high [[[dict get $banks 0] getBBox] yMin]
set x0 [expr {[$core xMin] + 3 * [$core dx] / 4 - $size / 2}]
set y0 [expr {($spine_low + $spine_high) / 2 - $size / 2}]
set x1 [expr {$x0 + $size}]
set y1 [expr {$y0 + $size}]
set keepout [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {($x0 - [$box xMin]) / $site_width}]
  set east_start [expr {[$box xMin] + (($x1 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $site_width
  }
}
utl::info FLW 953 [format "Keep-out at (%.2f, %.2f) to (%.2f, %.2f) um." \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
