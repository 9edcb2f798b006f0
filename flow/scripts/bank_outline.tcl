# Bank outline from the starting utilization of cells and macros

# The top's spine, as top_outline.tcl makes it. A bank as wide as its height
# plus half the spine puts two rows of four banks and the spine near 2:1.
set spine_height 80.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Width and height for the core area that CORE_UTILIZATION asks for
set core_area [expr {$area / ($::env(CORE_UTILIZATION) / 100.0)}]
set half_spine [expr {$spine_height / 2}]
set height [expr {(sqrt($half_spine * $half_spine + 4 * $core_area) - $half_spine) / 2}]
set width [expr {$height + $half_spine}]
set ::env(CORE_ASPECT_RATIO) [expr {$height / $width}]
utl::info FLW 940 [format "Cells and macros %.0f um2, core about %.1f x %.1f um." $area $width $height]
