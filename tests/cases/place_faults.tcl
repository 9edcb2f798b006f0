# Faulty copies of a placed database for the placement checks, one fault each

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set out $::env(FAULT_DIR)

set macros {}
set flop ""
set cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {$flop eq "" && [$inst findITerm CLK] ne "NULL" && [regexp {^SDF} [$master getName]]} {
    set flop $inst
  } elseif {$cell eq "" && [$master getType] eq "CORE" && [regexp {^NAND2} [$master getName]]} {
    set cell $inst
  }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]

# A macro moved half its width onto its east neighbour
set moved [lindex $macros 0]
set neighbour [lindex $macros 1]
set box [$neighbour getBBox]
set shift [expr {[[$moved getMaster] getWidth] / 2}]
set saved_location [$moved getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$box xMin] - $shift}] [lindex [$moved getLocation] 1]
$moved setPlacementStatus FIRM
puts "fault macro: [$moved getName] onto [$neighbour getName]"
write_db $out/macro_overlap.odb
$moved setPlacementStatus PLACED
$moved setLocation {*}$saved_location
$moved setPlacementStatus FIRM

# A scan flop with its clock pin left open
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
puts "fault clock: [$flop getName]"
write_db $out/open_clock.odb
$clock_pin connect $clock_net

# A cell with its VDD pin left open
set supply_pin [$cell findITerm VDD]
set supply_net [$supply_pin getNet]
$supply_pin disconnect
puts "fault supply: [$cell getName]"
write_db $out/open_supply.odb
$supply_pin connect $supply_net
