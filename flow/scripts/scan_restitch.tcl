# Scan chains stitched again once the clock tree stands

# The first stitch, after global placement, goes by location alone, so that
# many links join flops on different leaf drivers or clock gates, and each
# such link costs hold buffers in shift mode. Here every chain runs through
# whole leaf clusters, so that most links join flops under one leaf driver.
# Chain count, domains and ports stay as the first stitch made them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set restitch_chains {
  core_clk {0 1 2 3 4}
  ring_clk {5}
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc restitch_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc restitch_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock port and nearest clock gate above a clock pin's net
proc restitch_clock {net} {
  set gate ""
  for {set depth 0} {$depth < 48} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[restitch_input $inst] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

proc restitch_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that feeds the first scan input: past the buffers that a port drives
proc restitch_head {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 940 "No net at port $name for a scan chain."
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lsearch -all -inline -not -exact [$net getITerms] [restitch_driver $net]]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[restitch_output $inst] getNet]
  }
}

# The buffer input or port that the last scan output drives
proc restitch_tail {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 941 "No net at port $name for a scan chain."
  }
  set sink $bterm
  set net [$bterm getNet]
  while {1} {
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      return $sink
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $sink
    }
    set sink [restitch_input $inst]
    set net [$sink getNet]
  }
}

# A synchronizer's first stage samples another domain, and must not end a chain
proc restitch_samples_other {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [restitch_driver $net]
  if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set other [lindex [restitch_clock [[[$driver getInst] findITerm CLK] getNet]] 0]
  return [expr {$other ne "" && $other ne $clock}]
}

# Buffers left without loads once their scan inputs moved away
proc restitch_sweep {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [restitch_output $inst]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Flops of each domain, grouped by the leaf net at their clock pins
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  lassign [restitch_clock $net] clock gate
  if {![dict exists $restitch_chains $clock]} {
    utl::error FLW 942 "Scan flop [$inst getName] has no known clock."
  }
  dict lappend leaves [list $clock [$net getName]] $inst
}

foreach {clock bits} $restitch_chains {

  # Leaf clusters from west to east by their centroids
  set clusters {}
  set count 0
  dict for {key flops} $leaves {
    lassign $key leaf_clock leaf
    if {$leaf_clock ne $clock} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
      lassign [restitch_center [$inst getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set size [llength $flops]
    lappend clusters [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $leaf $flops]
    incr count $size
  }
  if {$count == 0} {
    continue
  }
  set clusters [lsort -integer -index 0 $clusters]

  # Whole clusters to each chain, cut where the running count passes its share
  set chains [llength $bits]
  set members [lrepeat $chains {}]
  set chain 0
  set taken 0
  foreach cluster $clusters {
    set size [llength [lindex $cluster 3]]
    set share [expr {($chain + 1) * $count / $chains}]
    if {$chain < $chains - 1 && $taken > 0 && $taken + $size / 2 > $share} {
      incr chain
    }
    lset members $chain [concat [lindex $members $chain] [list $cluster]]
    incr taken $size
  }

  set stitched 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [lindex $bits $chain]
    set group [lindex $members $chain]
    set length 0
    foreach cluster $group {
      incr length [llength [lindex $cluster 3]]
    }
    if {$length > 2000} {
      utl::error FLW 943 "Scan chain $bit on $clock would hold $length flops."
    }

    # North through the western clusters and back south through the eastern
    # ones, so that both ends of the chain stay near the south edge
    set west {}
    set east {}
    set running 0
    foreach cluster $group {
      if {$running < $length / 2} {
        lappend west $cluster
      } else {
        lappend east $cluster
      }
      incr running [llength [lindex $cluster 3]]
    }
    set order {}
    foreach {half direction} [list $west -increasing $east -decreasing] {
      foreach cluster [lsort $direction -integer -index 1 $half] {
        set keyed {}
        foreach inst [lindex $cluster 3] {
          lassign [restitch_center [$inst getBBox]] x y
          lappend keyed [list $y $x $inst]
        }
        foreach item [lsort $direction -integer -index 0 $keyed] {
          lappend order [lindex $item 2]
        }
      }
    }
    if {[llength $order] > 1 && [restitch_samples_other [lindex $order end] $clock]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Stitch, and count the links that change leaf or clock gate
    set previous [restitch_head $block "scan_in\[$bit\]"]
    set previous_inst ""
    set leaf_changes 0
    set gate_changes 0
    set wire 0
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      if {$previous_inst ne ""} {
        set clock_net [[$inst findITerm CLK] getNet]
        set previous_net [[$previous_inst findITerm CLK] getNet]
        if {$clock_net ne $previous_net} {
          incr leaf_changes
          if {[lindex [restitch_clock $clock_net] 1] ne [lindex [restitch_clock $previous_net] 1]} {
            incr gate_changes
          }
        }
        lassign [restitch_center [$inst getBBox]] x y
        lassign [restitch_center [$previous_inst getBBox]] px py
        set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
      }
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $qn connect $previous
      }
      set previous_inst $inst
    }
    set sink [restitch_tail $block "scan_out\[$bit\]"]
    set old [$sink getNet]
    # The buffer at the pin is dont_touch against repairs, not against the
    # chain's new last flop
    set held "NULL"
    if {[string match *dbITerm $sink] && [[$sink getInst] isDoNotTouch]} {
      set held [$sink getInst]
      $held setDoNotTouch 0
    }
    $sink disconnect

    # A net that keeps the port's name once the port has left it is written
    # under that name, and a netlist then shows the port with two drivers
    if {$old ne "NULL" && [$old getName] eq "scan_out\[$bit\]"} {
      $old rename "scan_chain_${bit}_old_end"
    }
    $sink connect $previous
    if {$held ne "NULL"} {
      $held setDoNotTouch 1
    }
    if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    incr stitched [llength $order]
    utl::info FLW 933 "Scan chain $bit on $clock: [llength $order] flops."
    utl::info FLW 944 [format "Scan chain %s: %d leaf clusters, %d links change leaf, %d change clock gate, %.0f um between flops." \
      $bit [llength $group] $leaf_changes $gate_changes [expr {double($wire) / $dbu}]]
  }
  if {$stitched != $count} {
    utl::error FLW 946 "$stitched of $count scan flops on $clock were stitched."
  }
}
utl::info FLW 945 "[restitch_sweep $block] buffers without loads removed after the new stitch."
