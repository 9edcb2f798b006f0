# Floorplan and scan targets of both levels, held against a placed design

set misses 0

proc figure {name value} {
  puts [format "  %-34s %s" $name $value]
}

proc judge {name ok value} {
  global misses
  if {$ok} {
    puts [format "  %-34s %s" $name $value]
  } else {
    puts [format "  %-34s %s   MISS" $name $value]
    incr misses
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# A database (DESIGN_DB) or a DEF (DESIGN_DEF, with the flow's LEFs), of the
# floorplan or of the placed design. Each figure is printed, and the check
# exits with 1 on a miss.
if {[info exists ::env(DESIGN_DEF)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(DESIGN_DEF)
  set source $::env(DESIGN_DEF)
} elseif {[info exists ::env(DESIGN_DB)]} {
  read_db $::env(DESIGN_DB)
  set source $::env(DESIGN_DB)
} else {
  puts "check_floorplan: neither DESIGN_DB nor DESIGN_DEF is set"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
if {$level ni {mqe_bank mqe_engine}} {
  puts "check_floorplan: unknown design $level"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Floorplan of $level, from $source"

# Instances by kind
set macros {}
set cells {}
set taps 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
set is_placed [expr {$placed > 0}]

# Outline and utilization
puts "Outline"
figure "die (um)" [format "%.2f x %.2f" [um [$die dx]] [um [$die dy]]]
figure "core (um)" [format "%.2f x %.2f" [um [$core dx]] [um [$core dy]]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$is_placed} {
  figure "utilization, placed (%)" [format "%.1f" $utilization]
  judge "cells placed" [expr {$placed == [llength $cells]}] "$placed of [llength $cells]"
} elseif {$level eq "mqe_bank"} {
  judge "starting utilization (%)" [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 2.0}] \
    [format "%.1f, target %s" $utilization $::env(CORE_UTILIZATION)]
} else {
  figure "starting utilization (%)" [format "%.1f" $utilization]
}

# Macros and partitions
puts "Macros"
proc by_x {insts} {
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
}
if {$level eq "mqe_bank"} {
  set masters {}
  foreach inst $macros {
    lappend masters [[$inst getMaster] getName]
  }
  judge "memories" [expr {[llength [lsearch -all $masters fakeram_256x128]] == 8
    && [llength [lsearch -all $masters fakeram_256x64]] == 2}] "[llength $macros]"
  set row [by_x $macros]
  set roles ""
  set previous_edge [$core xMin]
  set narrowest 1e9
  foreach inst $row {
    set box [$inst getBBox]
    judge "[$inst getName]" [expr {[$inst getOrient] eq "R0"
      && [$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] <= $dbu}] \
      "[$inst getOrient], top [format %.2f [um [$box yMax]]]"
    set narrowest [expr {min($narrowest, [um [expr {[$box xMin] - $previous_edge}]])}]
    set previous_edge [$box xMax]
    regexp {(book|slot|index)} [$inst getName] -> role
    append roles [string index $role 0]
  }
  set sides [regsub {bbbb} $roles {|}]
  lassign [split $sides |] west east
  judge "order west to east" [expr {[string first | $sides] >= 0
    && [string length $west] == [string length $east]}] $roles
  judge "narrowest pin channel (um)" [expr {$narrowest >= 2.0}] [format %.2f $narrowest]
} else {
  set banks [dict create]
  foreach inst $macros {
    if {[regexp {^u_bank(\d)$} [$inst getName] -> number]} {
      dict set banks $number $inst
    }
  }
  judge "partitions" [expr {[dict size $banks] == 8}] [dict size $banks]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  judge "aspect ratio (width over height)" [expr {$aspect >= 1.8 && $aspect <= 2.2}] [format %.2f $aspect]
  foreach {first orient edge} {0 R0 north 4 MX south} {
    set widest 0.0
    set order {}
    for {set number $first} {$number < $first + 4} {incr number} {
      if {![dict exists $banks $number]} {
        continue
      }
      set inst [dict get $banks $number]
      set box [$inst getBBox]
      if {$edge eq "north"} {
        set at_edge [expr {abs([$box yMax] - [$core yMax]) <= $dbu}]
      } else {
        set at_edge [expr {abs([$box yMin] - [$core yMin]) <= $dbu}]
      }
      judge "[$inst getName]" [expr {[$inst getOrient] eq $orient && $at_edge}] \
        "[$inst getOrient] at ([format %.2f [um [$box xMin]]], [format %.2f [um [$box yMin]]])"
      lappend order $inst
    }
    set sorted [by_x $order]
    judge "$edge row west to east" [expr {$sorted eq $order}] [lmap inst $sorted {$inst getName}]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [um [expr {[[[lindex $sorted $i] getBBox] xMin] - [[[lindex $sorted $i-1] getBBox] xMax]}]]
      set widest [expr {max($widest, $gap)}]
      judge "channel [[lindex $sorted $i-1] getName] to [[lindex $sorted $i] getName] (um)" \
        [expr {$gap > 0 && $gap <= 12.0}] [format %.2f $gap]
    }
  }
  if {[dict exists $banks 0] && [dict exists $banks 4]} {
    set spine [um [expr {[[[dict get $banks 0] getBBox] yMin] - [[[dict get $banks 4] getBBox] yMax]}]]
    figure "spine height (um)" [format %.2f $spine]
  }
}

# Signal wiring of a routed design, decoded once: the number of nets on each
# layer, and the wire segments and vias on M1 to M4 that enter the keep-out
proc signal_wiring {keepout} {
  global block wiring
  if {[info exists wiring]} {
    return $wiring
  }
  set routed 0
  set layers [dict create]
  set inside 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    incr routed
    set used [dict create]
    set layer ""
    set last ""
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
        set last ""
        dict set used [$layer getName] 1
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && [low_inside $keepout $layer $last $point]} {
          incr inside
        }
        set last $point
      } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        dict set used [$bottom getName] 1
        dict set used [$top getName] 1
        if {$last ne "" && [low_inside $keepout $bottom $last $last]} {
          incr inside
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
    foreach name [dict keys $used] {
      dict incr layers $name
    }
  }
  odb::delete_dbWireDecoder $decoder
  set wiring [dict create routed $routed layers $layers inside $inside]
  return $wiring
}

# A segment from FROM to TO on LAYER, on M1 to M4 and within the box
proc low_inside {box layer from to} {
  if {$box eq "" || $layer eq "" || ![regexp {^M[1-4]$} [$layer getName]]} {
    return 0
  }
  lassign $from x0 y0
  lassign $to x1 y1
  expr {max($x0, $x1) > [$box xMin] && min($x0, $x1) < [$box xMax]
        && max($y0, $y1) > [$box yMin] && min($y0, $y1) < [$box yMax]}
}

# Keep-out of the process and voltage monitor
set keepout ""
if {$level eq "mqe_engine"} {
  puts "Keep-out"
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && abs([um [$box dx]] - 30.0) < 0.5 && abs([um [$box dy]] - 30.0) < 0.5} {
      set keepout $box
    }
  }
  judge "placement blockage 30 x 30 um" [expr {$keepout ne ""}] [expr {$keepout eq "" ? "none" : "found"}]
  if {$keepout ne ""} {
    set x0 [$keepout xMin]
    set y0 [$keepout yMin]
    set x1 [$keepout xMax]
    set y1 [$keepout yMax]
    figure "keep-out (um)" [format "(%.2f, %.2f) to (%.2f, %.2f)" [um $x0] [um $y0] [um $x1] [um $y1]]
    set in_spine 1
    if {[dict exists $banks 0] && [dict exists $banks 4]} {
      set in_spine [expr {$y0 >= [[[dict get $banks 4] getBBox] yMax] && $y1 <= [[[dict get $banks 0] getBBox] yMin]}]
    }
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    judge "in the spine, east of the middle" [expr {$in_spine && $x0 >= $middle && $x1 <= [$die xMax]}] \
      [expr {$in_spine ? "yes" : "no"}]
    foreach layer {M1 M2 M3 M4} {
      set covered 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0
            && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
          set covered 1
        }
      }
      judge "routing blockage on $layer" $covered [expr {$covered ? "yes" : "no"}]
    }
    set intruders 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isPlaced] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr intruders
      }
    }
    judge "cells inside" [expr {$intruders == 0}] $intruders
    set shapes 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$sbox getTechLayer] getName]]
          }
          if {[llength [lsearch -all -inline -regexp $layers {^M[1-4]$}]] == 0} {
            continue
          }
          if {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
            incr shapes
          }
        }
      }
    }
    judge "M1 to M4 shapes inside" [expr {$shapes == 0}] $shapes
    set wiring [signal_wiring $keepout]
    if {[dict get $wiring routed] > 0} {
      judge "M1 to M4 signal wires inside" [expr {[dict get $wiring inside] == 0}] [dict get $wiring inside]
    }
  }
}

# Pins
puts "Pins"
proc edge_of {bterm} {
  global die
  if {[llength [$bterm getBPins]] == 0} {
    return unplaced
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      return unplaced
    }
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box yMax] == [$die yMax]} { return north }
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
    }
  }
  return inside
}
proc wanted_edge {level name} {
  if {$level eq "mqe_bank"} {
    return south
  }
  switch -regexp -- $name {
    {^in_} { return west }
    {^(ack|rpt)_} { return east }
  }
  return south
}
set wrong {}
set unplaced 0
set signal_pins 0
set pin_layers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set edge [edge_of $bterm]
  if {$edge eq "unplaced"} {
    incr unplaced
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr pin_layers [[$box getTechLayer] getName]
    }
  }
  if {$edge ne [wanted_edge $level [$bterm getName]]} {
    lappend wrong "[$bterm getName]:$edge"
  }
}
if {$unplaced == $signal_pins} {
  figure "signal pins" "$signal_pins, not placed yet"
} else {
  judge "pins placed" [expr {$unplaced == 0}] "[expr {$signal_pins - $unplaced}] of $signal_pins"
  judge "pins on their edge" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "all" : "[llength $wrong] not, such as [lrange $wrong 0 4]"}]
  figure "pin layers" [dict get $pin_layers]
}
if {$level eq "mqe_engine" && $unplaced < $signal_pins && [dict exists $banks 5] && [dict exists $banks 6]} {
  set x0 [[[dict get $banks 5] getBBox] xMax]
  set x1 [[[dict get $banks 6] getBBox] xMin]
  foreach name {core_clk ring_clk core_rst_n ring_rst_n} {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    judge "$name in the middle south channel" [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [edge_of $bterm] eq "south"}] \
      [format "x %.2f, channel %.2f to %.2f" [um [$box xMin]] [um $x0] [um $x1]]
  }
}

# Routing layers
puts "Routing layers"
set top_layer [expr {$level eq "mqe_bank" ? "M6" : "M7"}]
set supply_layer [expr {$level eq "mqe_bank" ? "M6" : "M9"}]
judge "signal layers in the flow" [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set top_number [string range $top_layer 1 end]
set high_pins 0
dict for {layer count} $pin_layers {
  if {[string range $layer 1 end] > $top_number} {
    incr high_pins $count
  }
}
judge "pins above $top_layer" [expr {$high_pins == 0}] $high_pins
set wiring [signal_wiring $keepout]
if {[dict get $wiring routed] == 0} {
  figure "signal wires" "not routed yet"
} else {
  set high_signal 0
  set used {}
  foreach layer [lsort -dictionary [dict keys [dict get $wiring layers]]] {
    set nets [dict get $wiring layers $layer]
    lappend used "$layer $nets"
    if {[regexp {^M(\d)$} $layer -> number] && $number > $top_number} {
      incr high_signal $nets
    }
  }
  figure "signal nets by layer" [join $used {, }]
  judge "signal nets above $top_layer" [expr {$high_signal == 0}] $high_signal
}
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [regexp {^M(\d)$} [[$sbox getTechLayer] getName] -> number]} {
        set supply_top [expr {max($supply_top, $number)}]
      }
    }
  }
}
if {$supply_top > 0} {
  judge "highest supply layer" [expr {"M$supply_top" eq $supply_layer}] "M$supply_top"
}
if {$level eq "mqe_bank"} {
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_pins [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_pins [lsort -unique $supply_pins]
  if {[llength $supply_pins] > 0} {
    judge "supply pin layers" [expr {$supply_pins eq "M6"}] $supply_pins
  }
}

# Taps
puts "Taps"
if {$taps > 0} {
  set rows_with_tap [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      dict set rows_with_tap [lindex [$inst getLocation] 1] 1
    }
  }
  set bare 0
  foreach row [$block getRows] {
    if {![dict exists $rows_with_tap [[$row getBBox] yMin]]} {
      incr bare
    }
  }
  figure "taps" $taps
  judge "rows without a tap" [expr {$bare == 0}] $bare
} else {
  figure "taps" "none yet"
}

# Scan
puts "Scan"
proc is_scan {inst} {
  return [regexp {^SDF} [[$inst getMaster] getName]]
}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# Loads of a net, past buffers and inverters that repair put in
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[loads_of $out]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

set plain 0
set kept 0
set scan {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[regexp {^SDF} $name]} {
    lappend scan $inst
  } elseif {[regexp {^(DFFASR|ASYNC)} $name]} {
    incr kept
  } elseif {[regexp {^DFF} $name]} {
    incr plain
  }
}
figure "scan flops" [llength $scan]
figure "flops with asynchronous reset" $kept
judge "flops without scan" [expr {!$is_placed || $plain == 0}] $plain

set stitched 0
foreach inst $scan {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  figure "chains" "not stitched yet"
} else {
  set expected {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 ring_clk}
  set on_chains 0
  dict for {bit clock} $expected {
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    set length 0
    set mixed 0
    set ends ""
    set last_flop ""
    set current [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$current ne "NULL" && $length <= 10000} {
      set next "NULL"
      foreach load [loads_of $current] {
        if {[string match "*dbBTerm*" $load]} {
          if {[string match "scan_out*" [$load getName]]} {
            set ends [$load getName]
          }
        } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI" && [is_scan [$load getInst]]} {
          set flop [$load getInst]
          set last_flop [$flop getName]
          incr length
          if {[clock_of $flop] ne $clock} {
            incr mixed
          }
          set next [[$flop findITerm QN] getNet]
        }
      }
      if {$ends ne ""} {
        break
      }
      set current $next
    }
    incr on_chains $length
    judge "chain $bit ($clock)" [expr {$ends eq "scan_out\[$bit\]" && $length <= 2000 && $mixed == 0 && $length > 0}] \
      "$length flops, ends at [expr {$ends eq "" ? "nothing after $last_flop" : $ends}], $mixed of another clock"
  }
  judge "scan flops on chains" [expr {$on_chains == [llength $scan]}] "$on_chains of [llength $scan]"
}

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
