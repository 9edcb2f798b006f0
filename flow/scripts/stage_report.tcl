# Summary of one saved stage: cells by kind, area, timing and limits

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics as far as the stage has wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/stage_report.spef
  read_spef $::env(OBJECTS_DIR)/stage_report.spef
  set wires "extracted"
} elseif {[string match 5_1* $::env(STAGE)]} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# Clock network: cells reached from the clock ports through buffers,
# inverters and clock gates
set clock_cells [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {core_clk ring_clk} && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $clock_cells [$inst getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

proc kind {inst clock_cells} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  switch -regexp -- $name {
    {^TAPCELL} { return tap }
    {^(FILLER|DECAP)} { return fill }
    {^(SDF|DFF|ASYNC|DHL|DLL)} { return flop }
    {^ICG} { return clock_gate }
    {^TIE} { return tie }
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    if {[dict exists $clock_cells [$inst getName]]} { return clock_buffer }
    if {[string match hold* [$inst getName]]} { return hold_buffer }
    if {[string match INV* $name]} { return logic }
    return repair_buffer
  }
  return logic
}

# Hold buffers whose chain ends at a memory or block input
proc feeds_macro {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        return 1
      }
      if {[string match hold* [$load getName]]} {
        set next $load
      }
    }
    if {$next eq ""} {
      return 0
    }
    set inst $next
  }
  return 0
}

set counts [dict create]
set areas [dict create]
set vts [dict create]
set cells 0
set macro_hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set what [kind $inst $clock_cells]
  dict incr counts $what
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set areas $what [expr {[dict exists $areas $what] ? [dict get $areas $what] + $area : $area}]
  if {$what ni {macro tap fill}} {
    incr cells
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      dict incr vts $vt
    }
  }
  if {$what eq "hold_buffer" && [feeds_macro $inst]} {
    incr macro_hold
  }
}

puts "\n$::env(DESIGN_NAME) at $::env(STAGE), $wires"
puts "\nCells by kind"
foreach what {flop clock_buffer clock_gate hold_buffer repair_buffer logic tie macro tap fill} {
  if {[dict exists $counts $what]} {
    puts [format "  %-18s %7d %10.1f um2" $what [dict get $counts $what] [dict get $areas $what]]
  }
}
puts [format "  %-18s %7d" "cells" $cells]
puts [format "  %-18s %7d" "hold at macros" $macro_hold]
dict for {vt count} $vts {
  puts [format "  Vt %-15s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set standard 0.0
dict for {what area} $areas {
  if {$what ne "fill"} {
    set used [expr {$used + $area}]
  }
  if {$what ni {fill macro tap}} {
    set standard [expr {$standard + $area}]
  }
}
puts [format "  cell area %.1f um2, utilization %.1f%% (cells, taps and macros over the core)" \
  $standard [expr {100.0 * $used / $core_area}]]

puts "\nClocks"
report_clock_latency -digits 1
report_clock_skew -digits 1

puts "\nSetup and hold"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_delay -min_delay -digits 1
report_checks -path_delay max -group_path_count 1 -format full_clock -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock -digits 1

puts "\nLimits"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
