# Worst hold path through each chain of hold buffers, one mode, both corners

foreach name {DESIGN_DB SPEF SDC MODE HOLD_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold_paths: $name is not set"
    exit 1
  }
}
foreach name {DESIGN_DB SPEF SDC} {
  if {![file readable $::env($name)]} {
    puts "hold_paths: cannot read $::env($name)"
    exit 1
  }
}
set mode $::env(MODE)

# Views of both corners, the routed level, its parasitics and the mode's constraints
if {[info exists ::env(PLATFORM_TCL)] && [file exists $::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set scenes [lmap scene [sta::scenes] { $scene name }]
if {[lsort $scenes] ne {fast slow}} {
  puts "hold_paths: corners are $scenes, not slow and fast"
  exit 1
}

set block [ord::get_db_block]
set reset_sync_pattern {*reset_sync*}

# Chains: each hold buffer points to the hold buffer that drives it, if any
set parent [dict create]
set holds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  lappend holds $name
  set driver ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [string match hold* [[$other getInst] getName]]} {
          set driver [[$other getInst] getName]
        }
      }
    }
  }
  dict set parent $name $driver
}
if {![llength $holds]} {
  puts "hold_paths: no hold buffers (hold*) in $::env(DESIGN_DB)"
  exit 1
}

proc root_of {name} {
  set seen {}
  while {[dict get $::parent $name] ne ""} {
    if {$name in $seen} {
      return ""
    }
    lappend seen $name
    set name [dict get $::parent $name]
  }
  return $name
}

set chains [dict create]
foreach name $holds {
  dict lappend chains [root_of $name] $name
}

# Clock tree above a clock pin: the leaf driver, the nearest clock gate and
# the group (ungated, gated, memory clock driver)
set tree_cache [dict create]
proc clock_tree {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return [list none none unclocked]
  }
  set key [get_full_name $net]
  if {[dict exists $::tree_cache $key]} {
    return [dict get $::tree_cache $key]
  }
  set leaf ""
  set gate none
  set group ungated
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    set inst [get_property [lindex $driver 0] instance]
    set name [get_full_name $inst]
    if {$leaf eq ""} {
      set leaf $name
    }
    if {[string match memory_clock_* $name]} {
      set group memory_clock
      break
    }
    if {[get_property $inst is_clock_gate]} {
      set gate $name
      set group "gated $name"
      break
    }
    set input [get_pins -quiet -of_objects $inst -filter "direction==input"]
    if {[llength $input] != 1} {
      set group "clock [get_property $inst ref_name]"
      break
    }
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      break
    }
  }
  if {$leaf eq ""} {
    set leaf port
  }
  set result [list $leaf $gate $group]
  dict set ::tree_cache $key $result
  return $result
}

# The instance's clock pin that carries the clock
proc clock_pin {inst clock} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==input"] {
    foreach found [get_property $pin clocks] {
      if {[get_name $found] eq $clock} {
        return $pin
      }
    }
  }
  return ""
}

# Rising-edge clock arrival at a pin at the fast corner, midway between
# early and late, so that the derates cancel between launch and capture
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [format %.2f [expr {($early + $late) / 2}]]
}

proc is_block {inst} {
  return [expr {[get_property $inst is_macro] && ![get_property $inst is_memory]}]
}

proc end_kind {pin role} {
  if {[get_property $pin is_port]} {
    return output_port
  }
  set inst [get_property $pin instance]
  set port [get_name [get_property $pin liberty_port]]
  if {[is_block $inst]} {
    return block_input
  }
  if {[get_property $inst is_memory]} {
    return memory_input
  }
  if {$role in {removal recovery} || [regexp {^(RESET|SET|RESETN|SETN|CLR|PRE)$} $port]} {
    return reset_pin
  }
  if {[get_property $inst is_clock_gate]} {
    return gate_enable
  }
  if {[get_property $inst is_sequential]} {
    switch -- $port {
      SI { return scan_link }
      D { return register_d }
      SE { return scan_enable }
    }
  }
  return "other [get_property $inst ref_name]/$port"
}

proc start_kind {pin} {
  if {[get_property $pin is_port]} {
    return input_port
  }
  set inst [get_property $pin instance]
  if {[is_block $inst]} {
    return block_output
  }
  if {[get_property $inst is_memory]} {
    return memory_output
  }
  if {[get_property $inst is_sequential]} {
    return register_q
  }
  return "other [get_property $inst ref_name]"
}

# Group of the clock tree behind a start or an end, with the clock pin's
# leaf driver and gate for scan links
proc clock_group {pin kind clock} {
  if {$kind in {input_port output_port}} {
    return [list port none none ""]
  }
  set inst [get_property $pin instance]
  if {$kind in {block_input block_output}} {
    set group block
  } elseif {[string match $::reset_sync_pattern [get_full_name $inst]]} {
    set group reset_sync
  } else {
    set group ""
  }
  set clock_input [clock_pin $inst $clock]
  if {$clock_input eq ""} {
    return [list [expr {$group eq "" ? "unclocked" : $group}] none none ""]
  }
  lassign [clock_tree $clock_input] leaf gate tree
  if {$group eq ""} {
    set group $tree
  }
  return [list $group $leaf $gate $clock_input]
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# One line a chain: its buffers, the worst path through it over both
# corners with its kinds and clock groups, the fast corner's clock latencies
# and the number of endpoints that its paths reach
set channel [open $::env(HOLD_PATHS).new w]
puts $channel [join {mode root buffers corner slack endpoint end_kind startpoint start_kind launch_group capture_group
  launch_leaf capture_leaf launch_gate capture_gate launch_fast capture_fast reached} \t]
set unmatched 0
dict for {root members} $chains {
  if {$root eq ""} {
    foreach name $members {
      puts $channel [join [list $mode $name $name none "" "" loop "" "" "" "" "" "" "" "" "" "" 0] \t]
    }
    continue
  }
  set output [get_pins -quiet -of_objects [get_cells $root] -filter "direction==output"]
  set worst ""
  set reached [dict create]
  foreach scene {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -through $output -scenes $scene \
                        -group_path_count 100000 -endpoint_path_count 1] {
      if {[$path_end is_unconstrained]} {
        continue
      }
      dict set reached [get_full_name [$path_end pin]] 1
      set slack [$path_end slack]
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $scene $slack $path_end]
      }
    }
  }
  if {$worst eq ""} {
    incr unmatched
    puts $channel [join [list $mode $root $members none "" "" "" "" "" "" "" "" "" "" "" "" "" 0] \t]
    continue
  }
  lassign $worst scene slack path_end
  set end_pin [$path_end pin]
  set start_pin [get_property $path_end startpoint]
  set role [$path_end check_role]
  set ends [end_kind $end_pin $role]
  set starts [start_kind $start_pin]
  set launch_clock [get_name [get_property $path_end startpoint_clock]]
  set capture_clock [get_name [get_property $path_end endpoint_clock]]
  lassign [clock_group $start_pin $starts $launch_clock] launch_group launch_leaf launch_gate launch_clock_pin
  lassign [clock_group $end_pin $ends $capture_clock] capture_group capture_leaf capture_gate capture_clock_pin

  # Clock latencies at the fast corner. A port has none of its own, so the
  # arrival that its budget refers to stands in, with that corner's derate.
  set launch_fast ""
  set capture_fast ""
  set fast_end [lindex [find_timing_paths -path_delay min -through $output -to $end_pin -scenes fast \
                          -group_path_count 1 -endpoint_path_count 1] 0]
  if {$fast_end ne ""} {
    if {$launch_clock_pin ne ""} {
      set launch_fast [clock_arrival $launch_clock_pin $launch_clock]
    } else {
      set launch_fast [format %.2f [get_property [lindex [get_property $fast_end points] 0] arrival]]
    }
    if {$capture_clock_pin ne ""} {
      set capture_fast [clock_arrival $capture_clock_pin $capture_clock]
    } else {
      set capture_fast [ps [$fast_end target_clk_delay]]
    }
  }
  puts $channel [join [list $mode $root $members $scene [ps $slack] [get_full_name $end_pin] $ends \
    [get_full_name $start_pin] $starts $launch_group $capture_group $launch_leaf $capture_leaf \
    $launch_gate $capture_gate $launch_fast $capture_fast [dict size $reached]] \t]
}
close $channel
file rename -force $::env(HOLD_PATHS).new $::env(HOLD_PATHS)
puts "hold_paths: $mode, [llength $holds] hold buffers in [dict size $chains] chains, $unmatched chains without a hold path"
