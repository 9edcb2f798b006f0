# Setup repair on the legal placement, with ideal clocks

# The global placer lets a few cells overlap the macros, and legalizing them
# stretched their wires by tens of microns (160 ps on the bank), so repair
# waits for that. The stage sets no cell list of its own, hence set_dont_use.
set_dont_use $::env(DONT_USE_CELLS)

# The pin buffers (pin_buffers.tcl) stay where detailed placement put them,
# next to their pins: repairs move cells along late paths, and took 72
# output buffers up to 89 um from their pins (run r37)
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch] && [llength [$net getITerms]] == 1} {
    set cell [[lindex [$net getITerms] 0] getInst]
    if {[$cell isDoNotTouch]} {
      $cell setPlacementStatus FIRM
    }
  }
}

# The stage reads the platform's wire values again on loading, so a level
# with wire values of its own sets them once more
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
}
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
