# The pin buffers (pin_buffers.tcl), fixed at their pins through global
# placement, are handed to detailed placement, which legalizes them there

set block [ord::get_db_block]
set released 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[$buffer isDoNotTouch] && [$buffer getPlacementStatus] eq "FIRM"} {
    $buffer setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 989 "$released pin buffers handed to detailed placement."
