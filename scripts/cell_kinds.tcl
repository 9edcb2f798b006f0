# Cells of the final level by kind, with the stage that first holds them

foreach name {DESIGN_DB STAGE_LISTS CELL_KINDS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "cell_kinds: $name is not set"
    exit 1
  }
}
if {![file readable $::env(DESIGN_DB)]} {
  puts "cell_kinds: cannot read $::env(DESIGN_DB)"
  exit 1
}

# Instance names of the earlier stages, earliest first
set stage_names {2_floorplan floorplan 3_place placement 4_cts tree 5_1_grt "global route"
  5_route "detailed route" 6_1_fill ECO 6_final final}
set stages {}
foreach item $::env(STAGE_LISTS) {
  if {![regexp {^([^=]+)=(.+)$} $item -> stage path] || ![dict exists $stage_names $stage]} {
    puts "cell_kinds: not a known STAGE=CELL_LIST: $item"
    exit 1
  }
  if {![file readable $path]} {
    puts "cell_kinds: cannot read $path"
    exit 1
  }
  lappend stages $stage
  set channel [open $path]
  set listed 0
  while {[gets $channel line] >= 0} {
    set name [lindex [split $line \t] 0]
    if {![info exists first_stage($name)]} {
      set first_stage($name) $stage
    }
    incr listed
  }
  close $channel
  if {$listed == 0} {
    puts "cell_kinds: $path lists no instances"
    exit 1
  }
}
lappend stages 6_final

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "cell_kinds: no instances in $::env(DESIGN_DB)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

source [file join [file dirname [info script]] inst_nets.tcl]

# Clock network: buffers and inverters reached from the clock ports
# through buffers, inverters and clock gates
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
    if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    set next [output_net $inst]
    if {$next ne "NULL"} {
      lappend queue $next
    }
  }
}

# Buffers that the router's repairs add, by the stage that added them
set repair_kinds {2_floorplan placement_repeater 3_place placement_repeater 4_cts tree_repair
  5_1_grt global_route_repair 5_route post_route_repair 6_1_fill post_route_repair 6_final post_route_repair}

proc kind {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} { return macro }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $cell]} { return tap }
  if {[regexp {^(FILLER|DECAP)} $cell] || [string match CORE_SPACER [$master getType]]} { return fill }
  if {[string match TIE* $cell]} { return tie }
  if {[regexp {^(SDF|DFF|ASYNC|DHL|DLL)} $cell]} { return flop }
  if {[string match ICG* $cell]} { return clock_gate }
  if {[string match memory_clock_* $name]} { return memory_clock_driver }
  if {[string match hold* $name]} { return hold_buffer }
  if {[regexp {^(input|output|port_buffer)\d} $name]} { return port_buffer }
  if {[dict exists $::clock_cells $name] || [string match clkbuf_* $name]} { return clock_buffer }
  if {[regexp {^(rebuffer|split)\d} $name]} { return timing_repair }
  if {[regexp {^remap\d} $name]} { return logic_remapped }

  # A router-made name (letters, then a number) on a buffer or inverter
  if {[regexp {^[a-z][a-z_]*\d+$} $name] && [regexp {^(BUF|INV|CKINV)} $cell]} {
    return [dict get $::repair_kinds [first_stage_of $name]]
  }
  return logic
}

proc first_stage_of {name} {
  if {[info exists ::first_stage($name)]} {
    return $::first_stage($name)
  }
  return 6_final
}

set kinds {logic logic_remapped flop clock_buffer clock_gate memory_clock_driver hold_buffer placement_repeater
  tree_repair timing_repair global_route_repair post_route_repair port_buffer tie tap fill macro}
foreach what $kinds {
  set count($what) 0
  set area($what) 0.0
  foreach stage $stages {
    set appear($what,$stage) 0
  }
}
set instances 0
set global_route_buffers {}

# Kind of each instance, when a file is named for it
set instance_channel ""
if {[info exists ::env(INSTANCE_KINDS)] && $::env(INSTANCE_KINDS) ne ""} {
  set instance_channel [open $::env(INSTANCE_KINDS).new w]
}
foreach inst [$block getInsts] {
  set what [kind $inst]
  if {$instance_channel ne ""} {
    puts $instance_channel "[$inst getName]\t$what"
  }
  set master [$inst getMaster]
  set stage [first_stage_of [$inst getName]]
  incr count($what)
  incr appear($what,$stage)
  set area($what) [expr {$area($what) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr instances
  if {$what eq "global_route_repair"} {
    lappend global_route_buffers $inst
  }
}

set channel [open $::env(CELL_KINDS).new w]
proc out {line} {
  puts $::channel $line
}

out "Cells of $level in [file tail $::env(DESIGN_DB)] by kind, and the stage database that first holds them"
out "(floorplan: the netlist as floorplanned, scan flops in place)\n"
set line [format "  %-20s %7s %10s" kind cells "area um2"]
foreach stage $stages {
  append line [format " %9s" [string map {" " _} [dict get $stage_names $stage]]]
}
out $line
set total 0
set total_area 0.0
foreach what $kinds {
  set line [format "  %-20s %7d %10.1f" $what $count($what) $area($what)]
  foreach stage $stages {
    append line [format " %9d" $appear($what,$stage)]
  }
  out $line
  incr total $count($what)
  set total_area [expr {$total_area + $area($what)}]
}
set line [format "  %-20s %7d %10.1f" total $total $total_area]
foreach stage $stages {
  set sum 0
  foreach what $kinds {
    incr sum $appear($what,$stage)
  }
  append line [format " %9d" $sum]
}
out $line
set cells [expr {$total - $count(tap) - $count(fill) - $count(macro)}]
out [format "  %-20s %7d" "cells without taps, fill and macros" $cells]

# Nets of the global route's buffers: each buffer's own net, from the first
# driver above it that the global route did not add to every load below it
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    lappend banks $inst
  }
}
proc overlaps {box other} {
  return [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
}

if {[llength $global_route_buffers]} {
  set die [$block getDieArea]
  if {[llength $banks]} {
    set south_row {}
    set north_row {}
    foreach bank $banks {
      lappend south_row [[$bank getBBox] yMax]
      lappend north_row [[$bank getBBox] yMin]
    }
    set spine_low [tcl::mathfunc::min {*}$south_row]
    set spine_high [tcl::mathfunc::max {*}$north_row]
  }
  set added [dict create]
  foreach inst $global_route_buffers {
    dict set added [$inst getName] 1
  }
  set places [dict create]
  set limits [dict create]
  foreach inst $global_route_buffers {
    # Up to the original driver
    set top $inst
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [input_net $top]
      if {$net eq "NULL"} {
        break
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || [string match *dbBTerm* $driver] || ![dict exists $added [[$driver getInst] getName]]} {
        break
      }
      set top [$driver getInst]
    }
    set nets [list [input_net $top]]

    # Down through the added buffers to the loads
    set queue [list $top]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      set net [output_net $current]
      if {$net eq "NULL"} {
        continue
      }
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $added [[$iterm getInst] getName]]} {
          lappend queue [$iterm getInst]
        }
      }
    }

    set bank_pin 0
    set over_bank 0
    set south_port 0
    set in_spine 1
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[lsearch -exact $banks [$iterm getInst]] >= 0} {
          set bank_pin 1
        }
        set box [[$iterm getInst] getBBox]
        if {[llength $banks] && ([$box yMin] < $spine_low || [$box yMax] > $spine_high)} {
          set in_spine 0
        }
      }
      foreach bterm [$net getBTerms] {
        set in_spine 0
        if {[[$bterm getBBox] yMin] <= [$die yMin]} {
          set south_port 1
        }
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {$box ne "NULL" && $box ne ""} {
          foreach bank $banks {
            if {[overlaps $box [$bank getBBox]]} {
              set over_bank 1
            }
          }
        }
      }
    }
    if {$south_port} {
      set place "ring or scan net from the south edge"
    } elseif {$bank_pin} {
      set place "net with a pin on a bank"
    } elseif {$over_bank} {
      set place "net routed over a bank"
    } elseif {[llength $banks] && $in_spine} {
      set place "spine net"
    } else {
      set place "other net"
    }
    switch -regexp -- [$inst getName] {
      {^max_length} { set limit length }
      {^fanout} { set limit fanout }
      {^max_cap} { set limit capacitance }
      {^(load_slew|max_slew)} { set limit "slew or capacitance, as named" }
      default { set limit "not told by the name" }
    }
    dict incr places $place
    dict incr limits [list $place $limit]
  }

  out "\nBuffers added at the global route, by the net they sit on"
  out [format "  %-40s %7s" net buffers]
  set sum 0
  dict for {place number} $places {
    out [format "  %-40s %7d" $place $number]
    incr sum $number
  }
  out [format "  %-40s %7d" total $sum]
  out "\nBuffers added at the global route, by net and the limit their name gives"
  foreach key [lsort [dict keys $limits]] {
    out [format "  %-40s %-32s %7d" [lindex $key 0] [lindex $key 1] [dict get $limits $key]]
  }
}

close $channel
if {$total != [llength [$block getInsts]]} {
  puts "cell_kinds: counted $total of [llength [$block getInsts]] instances"
  exit 1
}
file rename -force $::env(CELL_KINDS).new $::env(CELL_KINDS)
if {$instance_channel ne ""} {
  close $instance_channel
  file rename -force $::env(INSTANCE_KINDS).new $::env(INSTANCE_KINDS)
}
puts "cell_kinds: $total instances of $level in [llength $kinds] kinds"
