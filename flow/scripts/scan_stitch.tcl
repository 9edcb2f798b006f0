# Scan chains stitched by location after the first global placement

# This comes ahead of pin placement, so that each scan port lands beside its
# chain's end. SDFH has only QN, so every stage of a chain inverts.

set block [ord::get_db_block]

# Chains by clock: scan_in and scan_out bits that each domain owns
set chains_by_clock {
  core_clk {0 1 2 3 4}
  ring_clk {5}
}
set max_chain 2000

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that a port drives, past a port buffer if there is one
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "No port $name for a scan chain."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Cells left with no load once a scan output is taken off its tie
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set next "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# A synchronizer's first stage samples another domain, and must not end a chain
proc samples_other_domain {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      set other [clock_source [[[$iterm getInst] findITerm CLK] getNet]]
      return [expr {$other ne "" && $other ne $clock}]
    }
  }
  return 0
}

# Serpentine through a list of flops in bands of the given height
proc serpentine {flops band north} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    if {!$north} {
      set row [expr {-$row}]
    }
    set key [expr {($row % 2 == 0) ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops by domain
set flops [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains_by_clock $clock]} {
    utl::warn FLW 931 "Scan flop [$inst getName] has no known clock ($clock)."
    incr unclocked
    continue
  }
  dict lappend flops $clock $inst
}

set band [expr {4 * [$block getDbUnitsPerMicron]}]
dict for {clock bits} $chains_by_clock {
  if {![dict exists $flops $clock]} {
    continue
  }
  set domain [dict get $flops $clock]
  set count [llength $domain]
  set chains [llength $bits]
  if {$count > $chains * $max_chain} {
    utl::error FLW 932 "$count flops on $clock need more than $chains chains of $max_chain."
  }

  # Slabs of equal count from west to east. Each chain runs north through
  # the west half of its slab and back south through the east half, so that
  # both of its ends lie near the south edge.
  set by_x {}
  foreach inst $domain {
    lappend by_x [list [lindex [center $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set slab {}
    foreach item [lrange $by_x $first $last] {
      lappend slab [lindex $item 1]
    }
    set half [expr {[llength $slab] / 2}]
    set order [concat \
      [serpentine [lrange $slab 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $slab $half end] $band 0]]
    if {[llength $order] > 1 && [samples_other_domain [lindex $order end] $clock]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Stitch
    set bit [lindex $bits $chain]
    set previous [port_net $block "scan_in\[$bit\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $qn connect $previous
      }
    }
    set out [$block findBTerm "scan_out\[$bit\]"]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL"} {
      remove_dead_drivers $old
    }
    $out connect $previous
    utl::info FLW 933 "Scan chain $bit on $clock: [llength $order] flops."
  }
}
if {$unclocked > 0} {
  utl::error FLW 934 "$unclocked scan flops could not be put on a chain."
}
