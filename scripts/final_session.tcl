# Final netlist, parasitics and constraints of a level in one corner, for the timer

source [file join [file dirname [info script]] final_load.tcl]

# Port budgets count from the mean clock arrival at the level's own registers,
# as at the level's sign-off, so the constraints' helper is made to leave out
# the block's registers and the SRAMs
proc own_register {pin} {
  set name [get_full_name $pin]
  foreach instance $::block_instances {
    if {[string match "$instance/*" $name]} {
      return 0
    }
  }
  return [expr {[get_property [$pin instance] ref_name] ni $::macro_cells}]
}
rename ::source ::source_file
proc ::source {args} {
  set result [uplevel 1 [list ::source_file {*}$args]]
  if {[info commands ::clock_arrival::latencies] ne "" && [info commands ::clock_arrival::every_latency] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [every_latency $skip] {
        dict for {pin corners} $pins {
          if {[own_register $pin]} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  }
  return $result
}

# Constraints of the mode, with the tree built
set sdc [setting SDC]
read_file constraints $sdc
set ::clock_tree_built 1
uplevel #0 [list source $sdc]
if {[info commands ::clock_arrival::every_latency] eq ""} {
  puts "the constraints' clock arrival helper was not found, so the port budgets' reference is unknown"
  exit 2
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The block's SRAM derates stand in the block's constraints, which a flat run does not read
if {$block ne "none" && [llength $macro_cells]} {
  set macros [get_lib_cells [lmap cell $macro_cells { string cat */ $cell }]]
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late 1.10 -cell_delay $macros
  set_timing_derate -early 1.10 -cell_check $macros
  set_timing_derate -late 1.10 -cell_check $macros
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts [format "  %-16s %s" "$clock budgets" "from $pin, nearest the mean of the level's own registers"]
}
set_cmd_units -time ns -capacitance fF
