# Placed design: cells, utilization, timing and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  switch -regexp -- $name {
    {^TAPCELL} { return tap }
    {^(FILLER|DECAP)} { return fill }
    {^SDF} { return scan_flop }
    {^(DFF|ASYNC|DHL|DLL)} { return other_sequential }
    {^ICG} { return clock_gate }
    {^HB} { return delay }
    {^BUF} { return buffer }
    {^(INV|CKINV)} { return inverter }
    {^TIE} { return tie }
  }
  return logic
}

# Cells by kind and threshold voltage
set counts [dict create]
set vts [dict create]
set areas [dict create]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set what [kind $master]
  dict incr counts $what
  if {![dict exists $areas $what]} {
    dict set areas $what 0.0
  }
  dict set areas $what [expr {[dict get $areas $what] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$what ni {macro tap fill}} {
    incr cells
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      dict incr vts $vt
    }
  }
}
puts "\nCells by kind"
foreach what [lsort [dict keys $counts]] {
  puts [format "  %-18s %7d %10.1f um2" $what [dict get $counts $what] [dict get $areas $what]]
}
puts [format "  %-18s %7d" "placed cells" $cells]
dict for {vt count} $vts {
  puts [format "  Vt %-15s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts [format "  %-18s %7d" "hold buffers" $hold_buffers]

# Utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set used 0.0
dict for {what area} $areas {
  if {$what ne "fill"} {
    set used [expr {$used + $area}]
  }
}
puts "\nOutline"
puts [format "  die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "  utilization %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]

# Setup at the slow corner
puts "\nSetup, slow corner"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -scenes slow -group_path_count 25 -format summary -digits 3
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock -fields {fanout capacitance} -digits 3

# Hold at the fast corner, ideal clocks, before any hold repair
puts "\nHold, fast corner, ideal clocks"
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary -digits 3

# Congestion of a trial global route, which this session does not save
puts "\nCongestion"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
