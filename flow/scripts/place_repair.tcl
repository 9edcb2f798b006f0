# Setup repair on the legal placement, with ideal clocks

# The global placer lets a few cells overlap the macros, and legalizing them
# stretched their wires by tens of microns (160 ps on the bank), so repair
# waits for that. The stage sets no cell list of its own, hence set_dont_use.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
