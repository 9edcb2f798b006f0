# Final netlist and parasitics of a level in one corner, for the timer; the engine flat, with its banks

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

# Parasitics: the block's under each instance, the top's, and then the nets
# that cross the block's edge, each joined into one network. Read once a
# session, after the output load is set.
proc read_parasitics {} {
  global block block_instances spef work corner root
  if {$block ne "none"} {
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
    if {![info exists ::boundary_written]} {
      set join [setting BOUNDARY_JOIN [file join $root scripts boundary_spef]]
      if {[catch {exec $join $spef $block_spef {*}$block_instances \
                    > $boundary_spef 2> $boundary_log}]} {
        file delete $boundary_spef
        puts "the crossing nets could not be joined"
        puts [exec cat $boundary_log]
        exit 2
      }
      set ::boundary_written 1
    }
    read_file "crossing nets" $boundary_spef
    puts [format "  %-16s %s" "" [string trim [exec cat $boundary_log]]]
    read_spef $boundary_spef
  }
}

# Every net that crosses a block's edge must have its wire: a network that
# the timer dropped would leave the net with none, and its paths too fast
proc check_crossing_wires {} {
  global block_instances
  if {![llength $block_instances]} {
    return
  }
  set scene [sta::cmd_scene]
  set nets {}
  foreach instance $block_instances {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
      foreach net [get_nets -quiet -of_objects $pin] {
        set top [$net highest_connected_net]
        dict set nets [get_full_name $top] $top
      }
    }
  }
  set bare {}
  dict for {name net} $nets {
    if {[$net wire_capacitance $scene max] <= 0.0} {
      lappend bare $name
    }
  }
  puts [format "  %-16s %s" "" "[dict size $nets] nets cross the blocks' edges, [llength $bare] of them without wire"]
  if {[llength $bare]} {
    puts "crossing nets without wire: [join [lrange [lsort -dictionary $bare] 0 9] {, }]"
    exit 2
  }
}

# A level's own timing view in place of its netlist: one instance of the
# view under a wrapper with the netlist's ports, and no parasitics
set view [setting VIEW_LIB none]
set block [setting BLOCK none]
set block_instances {}
if {$view ne "none"} {
  set netlist [setting NETLIST]
  read_file "timing view" $view
  read_liberty $view
  read_file "ports of" $netlist
  set channel [open $netlist]
  set header [read $channel 40000]
  close $channel
  regexp "module $level\\s*\\((.*?)\\);(.*?)\\n\\s*(wire|\\w+_ASAP7|endmodule)" $header -> names declarations
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\\?\S+\s*;} $declarations]
  if {[llength $declarations] < 2} {
    puts "no port declarations at the head of $netlist"
    exit 2
  }
  set names [lmap declaration $declarations { string trim [lindex $declaration end] " ;" }]
  set wrapper [file join $work ${level}_view.v]
  set channel [open $wrapper w]
  puts $channel "module ${level}_view ([join $names {, }]);"
  puts $channel [join [lmap declaration $declarations { string trim $declaration }] \n]
  puts $channel "$level u_view ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${level}_view
} else {
  # Netlists. The engine is linked with the block's own netlist under each of
  # its instances, so that the whole design is timed flat.
  set netlist [setting NETLIST]
  set spef [setting SPEF]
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

  # The block's instances
  set block_instances {}
  if {$block ne "none"} {
    set block_instances [lsort [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
    if {![llength $block_instances]} {
      puts "no instance of $block in $level"
      exit 2
    }
  }
  # A load on every output, set before the only reading of the parasitics:
  # a change of load needs them read again, and a second reading in one
  # session timed the banks' clock trees about 80 ps late (run r33)
  set output_load [setting OUTPUT_LOAD none]
  if {$output_load ne "none"} {
    set_load $output_load [all_outputs]
    puts [format "  %-16s %s" "output load" "$output_load fF"]
  }
  read_parasitics
  check_crossing_wires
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

