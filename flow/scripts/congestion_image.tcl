# Picture of a stage's DEF with the crowded gcells of its global route drawn
# over it as M9 obstructions (in this session only), from the router's congestion
# report
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set marker_layer [[[ord::get_db] getTech] findLayer M9]
set report [open $::env(REPORT)]
set boxes 0
foreach line [split [read $report] \n] {
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    odb::dbObstruction_create $block $marker_layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    incr boxes
  }
}
close $report
puts "$boxes crowded gcells"

set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set width [expr {max(1600, int($die_width / 0.25))}]
save_image -width $width {*}[expr {[info exists ::env(AREA)] ? [list -area $::env(AREA)] : {}}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Layers/M9 true} $::env(IMAGE)
