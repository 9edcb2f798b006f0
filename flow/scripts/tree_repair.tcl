# Memory clock pins on the register tree, then setup and hold repair against
# the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires of the built tree at the values of the layers they are routed
# on, where TREE_CLOCK_WIRE_LAYERS names them. The platform prices a clock
# wire at 51 ohm/um, against about 20 on M4 and M5, so that the long nets of
# the gates hung on the tree read late and hold repair padded their paths.
if {[info exists ::env(TREE_CLOCK_WIRE_LAYERS)] && $::env(TREE_CLOCK_WIRE_LAYERS) ne ""} {
  set_wire_rc -clock -layers $::env(TREE_CLOCK_WIRE_LAYERS)
  utl::info FLW 975 "Clock wires estimated on $::env(TREE_CLOCK_WIRE_LAYERS) from the tree on."
}

# Each clock port drives the first buffer of its tree alone, which moves
# next to the pin, as pin_buffers.tcl places the other ports' buffers, and
# keeps out of later repairs with the net between them
proc clock_pin_location {bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set inset [expr {[$block getDbUnitsPerMicron] / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - 2 * $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - 2 * $inset)}]
  return [list $x $y]
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      utl::error FLW 996 "Clock port [$bterm getName] drives [llength $loads] cell pins, not one tree buffer."
    }
    set root [[lindex $loads 0] getInst]
    lassign [clock_pin_location $bterm] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    $root setDoNotTouch 1
    $net setDoNotTouch 1
    utl::info FLW 997 [format "Clock port %s: %s (%s) moved next to its pin." \
      [$bterm getName] [$root getName] [[$root getMaster] getName]]
  }
}

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again. The flow has dropped SDC_FILE by this step.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Arrival of a clock's rising edge at a pin in one scene: the late one, or
# the mid-point of early and late, which the port budgets and the skew check
# of port registers count from
proc clock_arrival {pin clock scene basis} {
  set pins [get_pins -quiet $pin]
  if {![llength $pins]} {
    set pins [get_pins -quiet [string map {\\ {}} $pin]]
  }
  if {[llength $pins] != 1} {
    utl::error FLW 966 "No single pin $pin."
  }
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pins}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 963 "No arrival of $clock at $pin."
  }
  if {$basis eq "mid"} {
    return [expr {($early + $late) / 2}]
  }
  return $late
}

# Leaf nets of the tree below a root net: nets that clock registers, reached
# through buffers and inverters with the root's polarity
proc leaf_nets {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
        set output [driver_of_inst $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* $name]}]]
        }
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Nets from a leaf up to the root with the leaf's polarity, nearest first
proc tree_path {leaf} {
  set path [list $leaf]
  set inverted 0
  set net $leaf
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $name]} {
      break
    }
    set net [[input_of $inst] getNet]
    set inverted [expr {$inverted ^ [string match *INV* $name]}]
    if {!$inverted} {
      lappend path $net
    }
  }
  return $path
}

# A register clocked through an instance's output, down tree buffers
proc register_below {inst} {
  set queue [list [driver_of_inst $inst]]
  while {[llength $queue]} {
    set queue [lassign $queue output]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name [[$load getMaster] getName]
      if {[regexp {^(SDF|DFF)} $name]} {
        return [$load getName]
      }
      if {[regexp {^(BUF|INV|CKINV)} $name]} {
        lappend queue [driver_of_inst $load]
      }
    }
  }
  return ""
}

# A clock pin far from the registers gets a driver of its own: a buffer
# beside a tree net's driver, the long wire on M5, and a buffer beside the
# pin. Of the nets on the way from the nearest free leaf to the root, the one
# that brings the measured pin closest to the target arrival is kept.
set ::buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set ::taken_leaves {}
# The leaf net of the tree under root_name whose driver is nearest the point,
# passing over the leaves already taken when skip_taken is 1; NULL if none
proc nearest_leaf {root_name pin_x pin_y skip_taken} {
  set block [ord::get_db_block]
  set leaf "NULL"
  set best_distance 0
  foreach net [leaf_nets [$block findNet $root_name]] {
    if {$skip_taken && [$net getName] in $::taken_leaves} {
      continue
    }
    lassign [center_of [[[driver_of $net] getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "NULL" || $distance < $best_distance} {
      set leaf $net
      set best_distance $distance
    }
  }
  return $leaf
}

proc hang_on_tree {stem inst_name pin_name root_name measure_pin target {scene slow} {basis late} {nets {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [center_of [$iterm getBBox]] pin_x pin_y

  set leaf [nearest_leaf $root_name $pin_x $pin_y 1]
  # Every leaf taken: the nearest one serves twice
  if {$leaf eq "NULL"} {
    set leaf [nearest_leaf $root_name $pin_x $pin_y 0]
  }
  if {$leaf eq "NULL"} {
    utl::error FLW 961 "No leaf net of $root_name for $inst_name/$pin_name."
  }
  lappend ::taken_leaves [$leaf getName]

  set near [odb::dbInst_create $block $::buffer_master ${stem}_near]
  set far [odb::dbInst_create $block $::buffer_master ${stem}_far]
  set wire [odb::dbNet_create $block ${stem}_wire]
  set pin_net [odb::dbNet_create $block ${stem}_pin]

  # As clock nets, so that the estimates take the tree's wire values. As
  # signal nets they read 30 ps slower in r10, and hold repair then padded
  # the memory inputs for a clock that came that much earlier once routed.
  $wire setSigType CLOCK
  $pin_net setSigType CLOCK
  [driver_of_inst $far] connect $wire
  [input_of $near] connect $wire
  [driver_of_inst $near] connect $pin_net
  $iterm connect $pin_net
  $near setLocation [expr {$pin_x - 2 * $dbu}] [expr {$pin_y - 2 * $dbu}]
  $near setPlacementStatus PLACED

  set best ""
  set best_error 0
  # The nets given (a net shared with the pattern's first gate) are tried
  # first. Where none of them comes within 10 ps of the target, the pin's own
  # way up the tree is tried as well: a west hop gate shared its partner's
  # net 92 ps early once the tree took another shape (run r37).
  set passes [expr {[llength $nets] ? [list $nets own] : [list own]}]
  foreach pass $passes {
    if {$pass eq "own"} {
      if {$best ne "" && $best_error <= 10.0} {
        break
      }
      set pass [tree_path $leaf]
    }
    foreach net $pass {
      if {[driver_of $net] eq "NULL"} {
        continue
      }
      [input_of $far] disconnect
      [input_of $far] connect $net
      lassign [center_of [[[driver_of $net] getInst] getBBox]] x y
      $far setLocation $x $y
      $far setPlacementStatus PLACED
      estimate_parasitics -placement
      set arrival [clock_arrival $measure_pin $root_name $scene $basis]
      set error [expr {abs($arrival - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best [list $net $x $y $arrival]
        set best_error $error
      }
    }
  }
  lassign $best net x y arrival
  [input_of $far] disconnect
  [input_of $far] connect $net
  $far setLocation $x $y
  utl::info FLW 962 [format "%s/%s from %s, %s %.1f ps at %s (%s) against %.1f ps." \
    $inst_name $pin_name [$net getName] $basis $arrival $measure_pin $scene $target]
  return $net
}

# A memory's clock pin lies at its north end, 100 um or more from the
# nearest register. The memories are clocked a lead before the registers'
# mean arrival, which spares hold buffers at their inputs (the memories want
# 55 ps of hold) for setup on the way in, where the routed bank had 113 ps to
# spare in r10 with about 60 ps of lead.
set lead 60.0
set target [expr {[mean_clock_arrival core_clk slow] - $lead}]
set number 0
foreach item $::memory_clock_pins {
  lassign $item inst_name pin_name root_name memory_name memory_pin
  hang_on_tree memory_clock_$number $inst_name $pin_name $root_name $memory_name/$memory_pin $target
  incr number
}

# Clock gates named in TREE_CLOCK_LEADS (pattern, lead in ps, ...) come off
# the tree and hang on it again like the memories, so that their registers
# are clocked the lead before the registers' mean arrival at FF, mid-point of
# early and late as port budgets count. The gates of one pattern all hang on
# the tree net picked for the first, so that the short paths between their
# registers share the clock path down to that net.
if {[info exists ::env(TREE_CLOCK_LEADS)]} {
  set number 0
  foreach {pattern lead} $::env(TREE_CLOCK_LEADS) {
    set target [expr {[mean_clock_arrival core_clk fast] - $lead}]
    set gates {}
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
        lappend gates $inst
      }
    }
    if {![llength $gates]} {
      utl::error FLW 964 "No clock gate matches $pattern."
    }
    set shared {}
    foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
      set register [register_below $gate]
      set iterm [$gate findITerm CLK]
      set old_net [$iterm getNet]
      set old_driver [driver_of $old_net]
      $iterm disconnect
      set net [hang_on_tree clock_lead_$number [$gate getName] CLK core_clk $register/CLK $target fast mid $shared]
      set shared [list $net]
      incr number

      # A tree buffer that now drives nothing goes
      if {$old_driver ne "NULL" && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy [$old_driver getInst]
        odb::dbNet_destroy $old_net
      }
    }
  }
}

# Scan chains along the built tree, before any hold repair
source $::env(SCAN_RESTITCH_TCL)
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew and load with case analysis lifted: the timer gives constant nets
# (scan_en) no slew, so the flow's repairs leave them alone, while sign-off
# judges them. They get room here for the wires to come.
set_dont_use $::env(DONT_USE_CELLS)
set cases {}
set sdc [open $::env(TREE_SDC_FILE)]
foreach line [split [read $sdc] \n] {
  if {[string match set_case_analysis* $line]} {
    lappend cases $line
  }
}
close $sdc
unset_case_analysis [all_inputs]
repair_design -slew_margin 10 -verbose
foreach line $cases {
  eval $line
}

# Setup against the tree. Hold is left to the ECO, which mends it on the
# routed wires with sign-off's extraction: on this stage's placement
# estimates the repair gave each missing path at least two buffers, sized
# for the slow corner, and a port's whole net for one of its registers, so
# that the 198 ends from in_ that it padded in release 1.2 kept a mean of
# 49.6 ps of hold at sign-off, 35 ps of it over the margin on its own
# estimates; and with other trees it padded 650 to 1,190 ends that the
# routed top did not need (run r37). TREE_HOLD_MARGIN = none leaves hold
# out here; a number repairs hold to that margin as before.
if {$::env(TREE_HOLD_MARGIN) eq "none"} {
  repair_timing_helper -setup
} else {
  set ::env(HOLD_SLACK_MARGIN) $::env(TREE_HOLD_MARGIN)
  repair_timing_helper

  # Where setup leaves no room for the hold margin, as on the feed-through
  # from core_rst_n to ent_ready, hold gets what room there is
  repair_timing -hold -hold_margin 0 -verbose
}
detailed_placement
check_placement
estimate_parasitics -placement

# The clock ports' first tree buffers stay next to their pins, as the pin
# buffers do (place_repair.tcl)
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch] && [llength [$net getITerms]] == 1} {
    set cell [[lindex [$net getITerms] 0] getInst]
    if {[$cell isDoNotTouch]} {
      $cell setPlacementStatus FIRM
    }
  }
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
