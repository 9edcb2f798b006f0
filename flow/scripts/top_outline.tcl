# Top outline from the bank's abstract: four banks and three channels wide,
# two banks and the spine high

# The spine holds the top's own logic and the monitor's 30 um keep-out, and
# about 1,000 bus wires run along it on M2, M4 and M6. The margin carries the
# pins.
set channel 10.0
set spine_height 80.0
set margin 2.16

set bank [[ord::get_db] findMaster mqe_bank]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]

# The floorplan takes the outline in place of a utilization
set core_width [expr {4 * $bank_width + 3 * $channel}]
set core_height [expr {2 * $bank_height + $spine_height}]
set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)
utl::info FLW 950 [format "Top core %.2f x %.2f um for banks of %.2f x %.2f um." \
  $core_width $core_height $bank_width $bank_height]
