# Hold repair on laypnr: mend only the ends that miss the margin

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Once any end misses its hold margin, laypnr's repair_timing also pads every
# end that meets it narrowly: 542 buffers for 3 ends in the top's ECO of r20,
# 274 for 1 in the bank's. -hold_missed_only keeps the repair to the ends that
# miss. This file stands in for the platform's PLATFORM_TCL in the stages after
# placement, so every repair there goes through it.
if {[info commands repair_timing_padding] eq ""} {
  rename repair_timing repair_timing_padding
  proc repair_timing {args} {
    if {"-hold_margin" in $args && "-hold_missed_only" ni $args} {
      lappend args -hold_missed_only
    }
    uplevel 1 [list repair_timing_padding {*}$args]
  }
}
