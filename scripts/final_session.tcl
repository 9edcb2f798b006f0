# Final netlist, parasitics and constraints of a level in one corner, for the timer

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "[file tail [info script]]: $name is not set"
  exit 2
}

proc read_file {kind path} {
  if {![file readable $path]} {
    puts "cannot read $kind $path"
    exit 2
  }
  puts [format "  %-16s %s" $kind $path]
}

set root [pwd]
set level [setting LEVEL]
set corner [setting CORNER]
set mode [setting MODE]
set work [setting WORK_DIR]
file mkdir $work
puts "$level, mode $mode, corner $corner"
puts "Files read"

# Views of the corner; the SRAMs have a typical view only
set liberty_list [setting LIBERTY_LIST]
read_file "cell list" $liberty_list
set channel [open $liberty_list]
set libraries [split [string trim [read $channel]] \n]
close $channel
foreach library $libraries {
  read_liberty $library
}
set macro_cells {}
foreach library [setting MACRO_LIBERTY] {
  read_file "macro view" $library
  read_liberty $library
  lappend macro_cells [file rootname [file tail $library]]
}

# Netlists. The engine is linked with the block's own netlist under each of
# its instances, so that the whole design is timed flat.
set netlist [setting NETLIST]
set spef [setting SPEF]
set block [setting BLOCK none]
if {$block ne "none"} {
  set block_netlist [setting BLOCK_NETLIST]
  read_file "block netlist" $block_netlist
  read_verilog $block_netlist
}
read_file netlist $netlist
read_verilog $netlist
link_design $level

# A netlist older than its routed database was exported from an earlier route
foreach {database exported} [list [setting ROUTED_DB none] $netlist [setting BLOCK_ROUTED_DB none] \
                               [expr {$block eq "none" ? "" : $block_netlist}]] {
  if {[file exists $database] && [file exists $exported] && [file mtime $database] > [file mtime $exported]} {
    puts "  note: $database is newer than $exported"
  }
}

# Parasitics: the block's under each instance, the top's, and then the nets
# that cross the block's edge, each joined into one network
set block_instances {}
if {$block ne "none"} {
  set block_instances [lsort [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
  if {![llength $block_instances]} {
    puts "no instance of $block in $level"
    exit 2
  }
  set block_spef [setting BLOCK_SPEF]
  read_file "block parasitics" $block_spef
  foreach instance $block_instances {
    read_spef -path $instance $block_spef
  }
  puts [format "  %-16s %s" "" "under [join $block_instances {, }]"]
}
read_file parasitics $spef
read_spef $spef
if {$block ne "none"} {
  set boundary_spef [file join $work boundary_$corner.spef]
  set boundary_log [file join $work boundary_$corner.log]
  if {[catch {exec [file join $root scripts boundary_spef] $spef $block_spef {*}$block_instances \
                > $boundary_spef 2> $boundary_log}]} {
    puts "the crossing nets could not be joined"
    puts [exec cat $boundary_log]
    exit 2
  }
  read_file "crossing nets" $boundary_spef
  puts [format "  %-16s %s" "" [string trim [exec cat $boundary_log]]]
  read_spef $boundary_spef
}

# Data pins of a block instance, without its clock inputs. A hierarchical pin
# has no timing of its own, so the pins beside it on the net tell.
proc block_data_pins {instance} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set clock 0
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {![get_property $other is_hierarchical] && [sta::is_clock $other]} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend pins $pin
    }
  }
  return $pins
}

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
