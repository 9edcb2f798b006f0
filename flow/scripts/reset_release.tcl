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
# The repair serves the resets alone: every other hold check is set aside
# for it, since the ECO mends hold on the routed wires. Without this, where
# the tree stage had left hold to the ECO, this repair padded 469 other ends
# on estimates and made their 817 buffers dont_touch as reset delays (run r37).
# The registers' asynchronous set and reset pins, where the removal checks
# stand, stay timed: all_registers counts them among the data pins
set data_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ni {RESETN SETN}} {
    lappend data_pins $pin
  }
}
set others [list $data_pins [all_outputs]]
set macro_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "is_macro==1"] -filter "direction==input"]
if {[llength $macro_inputs]} {
  lappend others $macro_inputs
}
foreach pins $others {
  set_false_path -hold -to $pins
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
foreach pins $others {
  unset_path_exceptions -hold -to $pins
}
foreach {port clock} $resets {
  unset_input_delay -min -clock $clock [get_ports $port]
  set_false_path -hold -from [get_ports $port]
}
detailed_placement
check_placement

