# Bank outline, fixed at RTL freeze

# The outline came from the trial synthesis at the 52% starting utilization
# (r03): a core as wide as its height plus half the top's 80 um spine, which
# puts two rows of four banks and the spine near 2:1. A later netlist keeps
# it, so that the top's outline and the limits' goals stay as frozen: the
# slot memories' clock gates of release 1.1 would otherwise have grown it by
# 33 nm each way. The core holds 569 rows of 3,587 sites.
set margin 1.08
set ::env(DIE_AREA) {0 0 195.864 155.864}
set ::env(CORE_AREA) [list $margin $margin 194.778 154.71]
unset -nocomplain ::env(CORE_UTILIZATION)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {(194.778 - $margin) * (154.71 - $margin)}]
utl::info FLW 940 [format "Cells and macros %.0f um2, %.1f%% of the %.0f um2 core." \
  $area [expr {100.0 * $area / $core_area}] $core_area]
