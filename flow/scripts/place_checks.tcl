# Placed level: constraints, endpoints, macros and supplies

set failures 0

proc judge {item ok value {lines {}}} {
  global failures
  if {$ok} {
    puts [format "  %-48s %s" $item $value]
    return
  }
  puts [format "  %-48s %s   FAIL" $item $value]
  foreach line [lrange $lines 0 19] {
    puts "      $line"
  }
  if {[llength $lines] > 20} {
    puts "      ... [expr {[llength $lines] - 20}] more"
  }
  incr failures
}

# Lines of a tool's output that match a pattern
proc matching {text pattern} {
  return [lsearch -all -inline -regexp [split $text \n] $pattern]
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design_db [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $design_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Placement checks of [$block getName], from $design_db"

# Object queries of the constraints that found nothing, as the flow read them
# and as read again here
set unmatched {not found|\mno\M.*\mmatched\M|matches nothing|does nothing}
puts "Constraints"
if {[info exists ::env(FLOW_LOGS)]} {
  set logs $::env(FLOW_LOGS)
} else {
  set logs [lmap stage {1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn} {
    string cat $::env(LOG_DIR)/$stage.log
  }]
}
foreach log $logs {
  if {![file readable $log]} {
    judge "empty queries in [file tail $log]" 0 "no log"
    continue
  }
  set channel [open $log]
  set found [matching [read $channel] $unmatched]
  close $channel
  judge "empty queries in [file tail $log]" [expr {[llength $found] == 0}] [llength $found] $found
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
tee -quiet -variable sdc_log [list read_sdc $sdc]
set found [matching $sdc_log $unmatched]
judge "empty queries, [file tail $sdc] read again" [expr {[llength $found] == 0}] [llength $found] $found
source $::env(PLATFORM_DIR)/setRC.tcl

# Endpoints, register clocks and loops, after a first timing update that
# takes the libraries' own warnings. Asynchronous resets come in with a
# maximum delay instead of an input delay, so an input without one passes
# when a path from it is timed.
puts "Timing setup"
report_tns -digits 1
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops \
  -multiple_clock -generated_clocks}
set found [matching $setup_log {\S}]
judge "check_setup" [expr {[llength $found] == 0}] "[llength [matching $setup_log {^Warning}]] warnings" $found
tee -quiet -variable input_log {check_setup -verbose -no_input_delay}
set untimed {}
foreach line [matching $input_log {^ }] {
  set port [string trim $line]
  if {[llength [find_timing_paths -from [get_ports $port] -path_delay max]] == 0} {
    lappend untimed $port
  }
}
judge "inputs without any delay" [expr {[llength $untimed] == 0}] [llength $untimed] $untimed

# Macros: legal placement, inside the core, on the grid, apart and fixed
puts "Macros"
set legal [expr {![catch {tee -quiet -variable placement_log {check_placement -verbose}}]}]
judge "check_placement" $legal [expr {$legal ? "legal" : "illegal"}] [matching $placement_log {overlap|fail}]
set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
set outside {}
set off_grid {}
set loose {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  if {([$box xMin] % $grid) || ([$box yMin] % $grid) || ([$box xMax] % $grid) || ([$box yMax] % $grid)} {
    lappend off_grid "$name at [$box xMin] [$box yMin]"
  }
  if {![$inst isFixed]} {
    lappend loose "$name [$inst getPlacementStatus]"
  }
}
set overlaps {}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[$first getName] on [$second getName]"
    }
  }
}
puts [format "  %-48s %d" "macros" [llength $macros]]
judge "outside the core" [expr {[llength $outside] == 0}] [llength $outside] $outside
judge "off the [format %g [expr {double($grid) / $dbu}]] um grid" [expr {[llength $off_grid] == 0}] [llength $off_grid] $off_grid
judge "overlapping" [expr {[llength $overlaps] == 0}] [llength $overlaps] $overlaps
judge "not FIRM or FIXED" [expr {[llength $loose] == 0}] [llength $loose] $loose

# Supplies: every power and ground pin on VDD and VSS, each net with its
# ports and a connected grid
puts "Supplies"
set supply_pins [dict create]
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $supply_pins [$master getName]]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      switch -- [$mterm getSigType] {
        POWER { lappend pins [$mterm getName] VDD }
        GROUND { lappend pins [$mterm getName] VSS }
      }
    }
    dict set supply_pins [$master getName] $pins
  }
  foreach {pin supply} [dict get $supply_pins [$master getName]] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $supply} {
      lappend open "[$inst getName]/$pin on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
    }
  }
}
judge "supply pins off VDD or VSS" [expr {[llength $open] == 0}] [llength $open] $open
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    judge "net $supply" 0 "missing"
    continue
  }
  judge "$supply ports" [expr {[llength [$net getBTerms]] > 0}] [llength [$net getBTerms]]
  set connected [expr {![catch {tee -quiet -variable grid_log [list check_power_grid -net $supply]} result] && $result ne "0"}]
  judge "check_power_grid $supply" $connected [expr {$connected ? "connected" : "not connected"}] \
    [matching $grid_log {ERROR|WARNING|^ }]
}

if {$failures > 0} {
  puts "place_checks: $failures failures"
  exit 1
}
puts "place_checks: all passed"
