# Last hold and electrical repairs on the routed design. Nothing is changed
# when nothing fails on extracted wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The constraints go on as loaded, before the partitions' derate below
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

set block [ord::get_db_block]

# A partition's timing view gives one clock-to-output table for early and late
# paths. Timed flat with the partition's own netlist, its outputs reach the
# top's registers 40 to 57 ps earlier at SS and FF than the view says (r28),
# so hold is judged here with an early derate on the view arcs of the
# partition instances: ECO_BLOCK_EARLY_DERATE = MASTER FACTOR
if {[info exists ::env(ECO_BLOCK_EARLY_DERATE)] && $::env(ECO_BLOCK_EARLY_DERATE) ne ""} {
  lassign $::env(ECO_BLOCK_EARLY_DERATE) block_master block_derate
  set block_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      lappend block_cells [$inst getName]
    }
  }
  if {![llength $block_cells]} {
    utl::error FLW 973 "No instance of $block_master for ECO_BLOCK_EARLY_DERATE."
  }
  set_timing_derate -early -cell_delay $block_derate [get_cells $block_cells]
  utl::info FLW 974 "Early derate $block_derate on the view arcs of [llength $block_cells] $block_master instances."
}

# Hold slack to keep in hand on extracted wires, in ps
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# Case analysis of the constraints, lifted while slews are judged and
# repaired: the timer gives constant nets (scan_en) no slew, while sign-off
# judges them
set cases {}
set sdc [open $::env(RESULTS_DIR)/5_route.sdc]
foreach line [split [read $sdc] \n] {
  if {[string match set_case_analysis* $line]} {
    lappend cases $line
  }
}
close $sdc

proc restore_cases {} {
  foreach line $::cases {
    uplevel #0 $line
  }
}

# Extracted wires of the design as it stands, from its DEF in OpenROAD's
# extraction, which counts the vias' resistance (extract_rc.tcl)
set ::extract_script [file join [file dirname [info script]] extract_rc.tcl]
proc extract_wires {} {
  set def $::env(OBJECTS_DIR)/eco.def
  set spef $::env(OBJECTS_DIR)/eco.spef
  write_def $def
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_splash -no_init -threads 4 \
                -exit $::extract_script > $::env(OBJECTS_DIR)/eco_extract.log 2>@1} error]} {
    utl::error FLW 976 "Extraction failed: $error"
  }
  read_spef $spef
}

# Port budgets count from the mean clock arrival at the registers. The
# loaded constraints keep the register nearest the mean when the tree was
# built; sign-off picks it on the routed tree, which moved the top's input
# budgets by about 4 ps at FF (run r32). The constraints are read again once
# the wires are extracted, as the tree stage reads them, where
# ECO_BUDGETS_ON_ROUTED_TREE is 1.
proc read_budgets_again {} {
  if {[info exists ::budgets_read] || ![info exists ::env(ECO_BUDGETS_ON_ROUTED_TREE)]
      || $::env(ECO_BUDGETS_ON_ROUTED_TREE) ne "1"} {
    return
  }
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(TREE_SDC_FILE)]
  set_propagated_clock [all_clocks]
  set ::budgets_read 1
  utl::info FLW 977 "Constraints read again on the routed tree: $::env(TREE_SDC_FILE)."
}

proc misses {} {
  extract_wires
  read_budgets_again
  set hold [sta::endpoint_violation_count min]
  set setup_wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
  set hold_wns [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {$hold == 0 && $hold_wns < $::hold_margin} {
    set hold 1
  }
  unset_case_analysis [all_inputs]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  restore_cases
  return [dict create hold $hold slew $slew capacitance $capacitance fanout $fanout \
    setup_wns $setup_wns hold_wns $hold_wns]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set before [misses]
utl::info FLW 970 "Before the ECO: $before"

if {[dict get $before hold] + [dict get $before slew] + [dict get $before capacitance] \
    + [dict get $before fanout] > 0} {
  set standing [dict create]
  foreach inst [$block getInsts] {
    dict set standing [$inst getName] [cell_state $inst]
  }

  # Slew, load and fanout, then hold, with the fillers out of the way. Only
  # ends short of the ECO's own hold margin are mended here.
  remove_fillers
  global_route -start_incremental
  unset_case_analysis [all_inputs]
  repair_design -verbose
  restore_cases
  repair_timing -hold -hold_margin $hold_margin -verbose
  # Hold buffers at the end of a long wire can break the slew limit: where
  # the partitions are derated, slew and load are mended once more
  if {[info exists block_derate]} {
    unset_case_analysis [all_inputs]
    repair_design -verbose
    restore_cases
  }

  # Only new and resized cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [lindex [dict get $standing $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net at a new, resized or moved cell are routed again
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 971 "[dict size $nets] nets routed again."
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  utl::info FLW 972 "After the ECO: [misses]"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
