# Removal at the reset synchronizers in scan shift, before global routing

# In shift the tester drives core_rst_n and ring_rst_n in step with its
# clocks, up to 0 ns after the registers' mean clock arrival, and the
# synchronizer flops are clocked later than that mean. Their reset pins
# then need some delay for the removal check, which the functional
# constraints leave out. For this repair alone each reset gets the shift
# budget less a 30 ps margin for the wires to come, and its hold check back.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set resets {core_rst_n core_clk ring_rst_n ring_clk}
foreach {port clock} $resets {
  set_input_delay {*}[at_mean_arrival $clock] -min -30 [get_ports $port]
  unset_path_exceptions -hold -from [get_ports $port]
}
estimate_parasitics -placement
report_checks -path_delay min -from [get_ports [dict keys $resets]] -format end -group_path_count 8

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0 -hold_missed_only -verbose

# Later repairs time the functional constraints alone, so the new cells are
# kept from them
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    utl::info FLW 985 "Reset delay [$inst getName] ([[$inst getMaster] getName])."
  }
}
report_checks -path_delay min -from [get_ports [dict keys $resets]] -format end -group_path_count 8

# The functional constraints as they were
foreach {port clock} $resets {
  unset_input_delay -min -clock $clock [get_ports $port]
  set_false_path -hold -from [get_ports $port]
}
detailed_placement
check_placement
