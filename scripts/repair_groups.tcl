# Repair buffers and repeaters of the routed top by net group, against the repeaters its wires need

proc fail {message} {
  puts "repair_groups: $message"
  exit 1
}

foreach name {DESIGN_DB STAGE_LISTS REPAIR_GROUPS LIB_FILES LAYER_PARASITICS_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(DESIGN_DB) $::env(LAYER_PARASITICS_FILE) {*}$::env(LIB_FILES)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Instance names of the earlier stages
set stage_order {2_floorplan 3_place 4_cts 5_1_grt 5_route 6_1_fill}
set listed_stages {}
foreach item $::env(STAGE_LISTS) {
  if {![regexp {^([^=]+)=(.+)$} $item -> stage path] || $stage ni $stage_order} {
    fail "not a known STAGE=CELL_LIST: $item"
  }
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  lappend listed_stages [list [lsearch $stage_order $stage] $stage $path]
}
foreach needed {3_place 4_cts} {
  if {[lsearch -index 1 $listed_stages $needed] < 0} {
    fail "STAGE_LISTS has no list of $needed"
  }
}
foreach item [lsort -integer -index 0 $listed_stages] {
  lassign $item order stage path
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 2 || [lindex $fields 0] eq ""} {
      close $channel
      fail "line $number of $path is not NAME<tab>CELL"
    }
    set name [lindex $fields 0]
    if {![info exists first_stage($name)]} {
      set first_stage($name) $stage
    }
  }
  close $channel
  if {$number == 0} {
    fail "$path lists no instances"
  }
}

proc stage_column {name} {
  if {![info exists ::first_stage($name)]} {
    return later
  }
  switch -- $::first_stage($name) {
    2_floorplan - 3_place { return placement }
    4_cts { return tree }
    default { return later }
  }
}

# Slow libraries, then the routed level and the flow's wire values
foreach path $::env(LIB_FILES) {
  read_liberty $path
}
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "no instances in $::env(DESIGN_DB)"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source $::env(LAYER_PARASITICS_FILE)

# Values come back in SI units once a Liberty has set the user units
proc signal_rc {} {
  set scene [sta::cmd_scene]
  return [list [expr {[est::wire_signal_resistance $scene] * 1e-9}] [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
}
lassign [signal_rc] estimate_resistance estimate_capacitance

set tech [[ord::get_db] getTech]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[$tech findLayer $::env($name)] eq "NULL"} {
    fail "$name names no layer of the technology: $::env($name)"
  }
}
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set routing_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= $lowest && $level <= $highest} {
    set_wire_rc -signal -layer [$layer getName]
    lassign [signal_rc] resistance capacitance
    set wire_rc([$layer getName]) [list $resistance $capacitance]
    lappend routing_layers [$layer getName]
  }
}

# Repeater from its own Liberty text
set repeater BUFx4_ASAP7_75t_R
set repeater_cells [get_lib_cells -quiet */$repeater]
if {[llength $repeater_cells] == 0} {
  fail "no $repeater in LIB_FILES"
}
set liberty_file [sta::LibertyCell_filename [lindex $repeater_cells 0]]

proc read_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

# Body of the group whose header starts at index start
proc group_body {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    set character [string index $text $index]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
      }
    }
  }
  fail "unbalanced group in $::liberty_file"
}

proc find_group {text header} {
  set start [string first $header $text]
  if {$start < 0} {
    fail "no '$header' in $::liberty_file"
  }
  return [group_body $text $start]
}

proc numbers {text} {
  return [lmap value [split $text ,] {string trim $value}]
}

proc table {text kind} {
  if {![regexp -indices "\\m$kind\\s*\\(" $text where]} {
    fail "$::repeater has no $kind table"
  }
  set body [group_body $text [lindex $where 0]]
  regexp {index_1\s*\(\s*"([^"]*)"} $body -> slews
  regexp {index_2\s*\(\s*"([^"]*)"} $body -> loads
  regexp {values\s*\((.*)\)\s*;} $body -> values
  set rows {}
  foreach {whole row} [regexp -all -inline {"([^"]*)"} $values] {
    lappend rows [lmap value [numbers $row] {expr {$value * $::time_scale}}]
  }
  return [list [lmap value [numbers $slews] {expr {$value * $::time_scale}}] \
    [lmap value [numbers $loads] {expr {$value * $::cap_scale}}] $rows]
}

set liberty [read_text $liberty_file]
set time_scale 1.0
if {[regexp {time_unit\s*:\s*"1ns"} $liberty]} {
  set time_scale 1000.0
}
set cap_scale 1.0
if {[regexp -nocase {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $liberty]} {
  set cap_scale 1000.0
}
if {![regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $liberty -> max_slew]} {
  fail "$liberty_file gives no default_max_transition"
}
set max_slew [expr {$max_slew * $time_scale}]
set cell_text [find_group $liberty "cell ($repeater)"]
set input_text [find_group $cell_text "pin (A)"]
if {![regexp {\mcapacitance\s*:\s*([0-9.eE+-]+)} $input_text -> input_cap]} {
  fail "$repeater/A has no capacitance"
}
set input_cap [expr {$input_cap * $cap_scale}]
if {[regexp {max_transition\s*:\s*([0-9.eE+-]+)} $input_text -> pin_slew]} {
  set max_slew [expr {min($max_slew, $pin_slew * $time_scale)}]
}
set arc_text [find_group [find_group $cell_text "pin (Y)"] "timing ()"]
foreach kind {cell_rise cell_fall rise_transition fall_transition} {
  set tables($kind) [table $arc_text $kind]
}

# Lower index of the pair of axis points around x, the end pairs extended
proc bracket {axis x} {
  set last [expr {[llength $axis] - 2}]
  for {set index 0} {$index < $last} {incr index} {
    if {$x < [lindex $axis [expr {$index + 1}]]} {
      break
    }
  }
  return $index
}

proc lookup {kind slew load} {
  lassign $::tables($kind) slews loads rows
  set i [bracket $slews $slew]
  set j [bracket $loads $load]
  set s0 [lindex $slews $i]
  set s1 [lindex $slews [expr {$i + 1}]]
  set c0 [lindex $loads $j]
  set c1 [lindex $loads [expr {$j + 1}]]
  set u [expr {($slew - $s0) / ($s1 - $s0)}]
  set v [expr {($load - $c0) / ($c1 - $c0)}]
  set low [lindex $rows $i]
  set high [lindex $rows [expr {$i + 1}]]
  set a [expr {[lindex $low $j] + $v * ([lindex $low [expr {$j + 1}]] - [lindex $low $j])}]
  set b [expr {[lindex $high $j] + $v * ([lindex $high [expr {$j + 1}]] - [lindex $high $j])}]
  return [expr {$a + $u * ($b - $a)}]
}

# Straight line through the mean of rise and fall delay over the table's
# loads: the slope is the drive resistance, the intercept the delay unloaded
proc drive {slew} {
  set loads [lindex $::tables(cell_rise) 1]
  set count [llength $loads]
  set sum_c 0.0
  set sum_d 0.0
  set sum_cc 0.0
  set sum_cd 0.0
  foreach load $loads {
    set delay [expr {([lookup cell_rise $slew $load] + [lookup cell_fall $slew $load]) / 2.0}]
    set sum_c [expr {$sum_c + $load}]
    set sum_d [expr {$sum_d + $delay}]
    set sum_cc [expr {$sum_cc + $load * $load}]
    set sum_cd [expr {$sum_cd + $load * $delay}]
  }
  set resistance [expr {($count * $sum_cd - $sum_c * $sum_d) / ($count * $sum_cc - $sum_c * $sum_c)}]
  return [list $resistance [expr {($sum_d - $resistance * $sum_c) / $count}]]
}

# Slew at the next repeater: the worse output transition, and ln 9 times the
# wire's Elmore delay, added in quadrature
proc far_slew {slew length resistance capacitance} {
  set load [expr {$::input_cap + $capacitance * $length}]
  set output [expr {max([lookup rise_transition $slew $load], [lookup fall_transition $slew $load])}]
  set wire [expr {log(9.0) * $resistance * $length * ($capacitance * $length / 2.0 + $::input_cap)}]
  return [expr {sqrt($output * $output + $wire * $wire)}]
}

# Spacing per layer. The optimum takes the delay unloaded at the table's
# least input slew, as the classic formula assumes a step. The slew limit
# takes a chain that is already at the limit, so the input slew is the max.
proc spacing {resistance capacitance} {
  set step [lindex $::tables(cell_rise) 0 0]
  lassign [drive $step] drive_resistance intrinsic
  set optimum [expr {sqrt(2.0 * ($intrinsic + $drive_resistance * $::input_cap) / ($resistance * $capacitance))}]
  set delay [expr {$intrinsic + $drive_resistance * ($::input_cap + $capacitance * $optimum) \
    + $resistance * $optimum * ($capacitance * $optimum / 2.0 + $::input_cap)}]

  set low 0.0
  set high 5000.0
  if {[far_slew $::max_slew $high $resistance $capacitance] < $::max_slew} {
    set low $high
  }
  while {$high - $low > 0.1} {
    set middle [expr {($low + $high) / 2.0}]
    if {[far_slew $::max_slew $middle $resistance $capacitance] > $::max_slew} {
      set high $middle
    } else {
      set low $middle
    }
  }
  return [list $drive_resistance $intrinsic $optimum $low [expr {1000.0 * $delay / $optimum}]]
}

foreach layer $routing_layers {
  lassign $wire_rc($layer) resistance capacitance
  set layer_spacing($layer) [spacing $resistance $capacitance]
}
set estimate_spacing [spacing $estimate_resistance $estimate_capacitance]

# Connectivity
proc repair_buffer {inst} {
  return [regexp {^(rebuffer|split|load_slew|max_length|max_cap|fanout)\d} [$inst getName]]
}

proc sequential {inst} {
  return [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

source [file join [file dirname [info script]] inst_nets.tcl]

proc is_bterm {object} {
  return [string match *dbBTerm* $object]
}

# Labels: the unit of a register, bank pin or port, and where it matters
# what the signal does (ready, credit, tag)
proc register_label {name} {
  set name [string map {\\ {}} $name]
  switch -regexp -matchvar match -- $name {
    {^u_ingress\.u_west\.} { return west }
    {^u_ingress\.u_hold\.} { return hold }
    {^u_ingress\.} { return parse }
    {^u_fanout\.g_queue\[(\d+)\]\.u_queue\.(pop|ready_seen)} { return queue[lindex $match 1]:credit }
    {^u_fanout\.g_queue\[(\d+)\]} { return queue[lindex $match 1] }
    {^u_ack_seq\.u_out\.} { return ack_stage }
    {^u_ack_seq\.g_column} { return column }
    {^u_ack_seq\.tag_release} { return window:tag }
    {^u_ack_seq\.} { return window }
    {^u_report_merge\.u_west_hop\.} { return west_hop }
    {^u_report_merge\.u_east_hop\.} { return east_hop }
    {^u_report_merge\.u_out\.} { return rpt_stage }
    {^u_ring_node\.} { return ring_node }
    {^(u_core_reset_sync|u_ring_reset_sync|core_rst_|ring_rst_|ring_banks_out_of_reset)} { return reset }
    {^(engine_ready|top_commit_pending)} { return top:ready }
  }
  return top
}

proc bank_label {inst pin} {
  if {![regexp {^u_bank(\d+)$} [$inst getName] -> bank]} {
    return macro
  }
  switch -regexp -- $pin {
    {^(ent|rpt)_ready} { return bank$bank:ready }
    {^ent_} { return bank$bank:ent }
    {^res_} { return bank$bank:res }
    {^rpt_} { return bank$bank:rpt }
    {^ring_} { return bank$bank:ring }
    {_rst_n$} { return reset }
    {^scan_en$} { return scan_en }
    {^scan_} { return scan }
  }
  return bank$bank:other
}

proc port_label {name} {
  switch -regexp -- $name {
    {^ring_} { return ring_port }
    {_ready$} { return port:ready }
    {^in_} { return in_port }
    {^ack_} { return ack_port }
    {^rpt_} { return rpt_port }
    {^scan_en$} { return scan_en }
    {^scan_mode$} { return reset }
    {^scan_} { return scan }
    {_rst_n$} { return reset }
  }
  return port
}

# Labels of what a load pin reaches, through logic up to registers, bank
# pins and ports. Buffers of any kind count as logic here.
proc load_labels {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return [list [bank_label $inst $pin]]
  }
  if {[sequential $inst]} {
    switch -regexp -- $pin {
      {^SE$} { return scan_en }
      {^SI$} { return scan }
      {^(RESETN|SETN|RESET|SET)$} { return reset }
    }
    return [list [register_label [$inst getName]]]
  }
  return [cone_after $inst]
}

proc cone_after {inst} {
  set name [$inst getName]
  if {[info exists ::after($name)]} {
    return $::after($name)
  }
  set ::after($name) {}
  set labels {}
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend labels {*}[load_labels $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend labels [port_label [$bterm getName]]
    }
  }
  set ::after($name) [lsort -unique $labels]
  return $::after($name)
}

proc source_labels {driver} {
  if {$driver eq "NULL"} {
    return undriven
  }
  if {[is_bterm $driver]} {
    return [list [port_label [$driver getName]]]
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    return [list [bank_label $inst [[$driver getMTerm] getName]]]
  }
  if {[sequential $inst]} {
    return [list [register_label [$inst getName]]]
  }
  return [cone_before $inst]
}

proc cone_before {inst} {
  set name [$inst getName]
  if {[info exists ::before($name)]} {
    return $::before($name)
  }
  set ::before($name) {}
  set labels {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend labels {*}[source_labels [driver_of [$iterm getNet]]]
    }
  }
  if {[llength $labels] == 0} {
    set labels constant
  }
  set ::before($name) [lsort -unique $labels]
  return $::before($name)
}

# Group and, for controls, the kind of signal
proc any {labels pattern} {
  return [expr {[lsearch -regexp $labels $pattern] >= 0}]
}

proc group_of {sources loads} {
  if {[any [concat $sources $loads] {^scan_en$}]} { return {controls scan_en} }
  if {[any $sources {^reset$}] || ([llength $loads] && [lsearch -not -exact $loads reset] < 0)} {
    return {controls reset}
  }
  if {[llength $loads] && [lsearch -not -exact $loads scan] < 0} { return {"scan links" {}} }
  set loads [lsearch -all -inline -not -exact $loads scan]
  set all [concat $sources $loads]
  if {[any $sources {:credit$}]} { return {controls credit} }
  if {[any $sources {:tag$}]} { return {controls tag} }
  if {[any $all {:ready$}]} { return {controls ready} }
  if {[any $all {^(ring_node|ring_port|bank\d+:ring)$}]} { return {ring {}} }
  if {[any $sources {^bank\d+:res$}]} { return {"results to window" {}} }
  if {[any $all {^(bank\d+:rpt|west_hop|east_hop|rpt_stage|rpt_port)$}]} { return {"report hops" {}} }
  if {[any $sources {^parse$}] && [any $loads {^queue\d+$}]} { return {"parse to queues" {}} }
  if {[any $sources {^queue\d+$}] && [any $loads {^bank\d+:ent$}]} { return {"queues to banks" {}} }
  if {[any $sources {^(in_port|west|hold)$}]} { return {"in_ stage to parse" {}} }
  if {[any $loads {^(ack_stage|ack_port)$}]} { return {"window to ack_" {}} }
  if {[any $sources {^parse$}] && [any $loads {^(window|column)$}]} { return {"parse to window" {}} }
  return {other {}}
}

proc banks_in {labels} {
  set banks {}
  foreach label $labels {
    if {[regexp {^(?:queue|bank)(\d+)} $label -> bank]} {
      lappend banks $bank
    }
  }
  return [lsort -unique $banks]
}

proc position {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc half_perimeter {points} {
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

# Routed centreline length by layer; a segment's rectangle carries half a
# width of extension at each end
proc add_wire {net lengths_name} {
  upvar $lengths_name lengths
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set dx [$shape getDX]
    set dy [$shape getDY]
    set layer [[$shape getTechLayer] getName]
    if {![info exists lengths($layer)]} {
      set lengths($layer) 0.0
    }
    set lengths($layer) [expr {$lengths($layer) + (max($dx, $dy) - min($dx, $dy)) / $::dbu}]
  }
}

# Trees: up from each repair buffer to the first driver that is not one,
# then down through repair buffers to the loads
set groups {"parse to queues" "queues to banks" "results to window" "report hops" ring controls
  "in_ stage to parse" "window to ack_" "parse to window" "scan links" other}
set control_kinds {scan_en reset credit ready tag}
set layers_seen {}
set traced [dict create]
set trees {}
foreach inst [$block getInsts] {
  if {![repair_buffer $inst] || [dict exists $traced [$inst getName]]} {
    continue
  }
  set top $inst
  while {1} {
    set driver [driver_of [input_net $top]]
    if {$driver eq "NULL" || [is_bterm $driver] || ![repair_buffer [$driver getInst]]} {
      break
    }
    set top [$driver getInst]
  }
  set root [input_net $top]

  set buffers {}
  set loads {}
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[repair_buffer $load]} {
        dict set traced [$load getName] 1
        lappend buffers $load
        set next [output_net $load]
        if {$next ne "NULL"} {
          lappend nets $next
          lappend queue $next
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend loads $bterm
      }
    }
  }

  set driver [driver_of $root]
  set sources [source_labels $driver]
  set load_set {}
  set points {}
  foreach load $loads {
    if {[is_bterm $load]} {
      lappend load_set [port_label [$load getName]]
    } else {
      lappend load_set {*}[load_labels $load]
    }
    lappend points [position $load]
  }
  set load_set [lsort -unique $load_set]
  lassign [group_of $sources $load_set] group kind
  set spread [half_perimeter $points]
  if {$driver ne "NULL"} {
    lappend points [position $driver]
  }
  set net_spread [half_perimeter $points]

  array unset lengths
  foreach net $nets {
    add_wire $net lengths
  }
  set routed 0.0
  set equivalent 0.0
  set slew_equivalent 0.0
  foreach layer [array names lengths] {
    set routed [expr {$routed + $lengths($layer)}]
    if {$layer ni $layers_seen} {
      lappend layers_seen $layer
    }
    if {[info exists layer_spacing($layer)]} {
      set optimum [lindex $layer_spacing($layer) 2]
      set limit [lindex $layer_spacing($layer) 3]
      set equivalent [expr {$equivalent + $lengths($layer) / min($optimum, $limit)}]
      set slew_equivalent [expr {$slew_equivalent + $lengths($layer) / $limit}]
    }
  }

  # Bank that each buffer serves: the driving bank, else the one bank below it
  set source_banks [banks_in $sources]
  array unset served
  foreach buffer $buffers {
    if {[llength $source_banks] == 1} {
      set banks $source_banks
    } else {
      set below {}
      set pending [list $buffer]
      while {[llength $pending]} {
        set pending [lassign $pending current]
        set net [output_net $current]
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[repair_buffer [$iterm getInst]]} {
            lappend pending [$iterm getInst]
          } else {
            lappend below {*}[load_labels $iterm]
          }
        }
      }
      set banks [banks_in $below]
    }
    set bank [expr {[llength $banks] == 1 ? "bank[lindex $banks 0]" : "shared"}]
    incr served($bank)
  }

  set columns [dict create placement 0 tree 0 later 0]
  foreach buffer $buffers {
    dict incr columns [stage_column [$buffer getName]]
  }
  if {$driver eq "NULL"} {
    set driver_name none
  } elseif {[is_bterm $driver]} {
    set driver_name [$driver getName]
  } else {
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  lappend trees [dict create net [$root getName] driver $driver_name group $group kind $kind \
    buffers [llength $buffers] placement [dict get $columns placement] tree [dict get $columns tree] \
    later [dict get $columns later] loads [llength $loads] routed $routed lengths [array get lengths] \
    spread $spread net_spread $net_spread needed [expr {int($equivalent)}] \
    slew_needed [expr {int($slew_equivalent)}] served [array get served] \
    sources [join $sources ,] destinations [join $load_set ,]]
}
if {[llength $trees] == 0} {
  fail "no timing-repair buffers in $::env(DESIGN_DB)"
}
set layers_seen [lsort -command {apply {{a b} {
  expr {[[$::tech findLayer $a] getRoutingLevel] - [[$::tech findLayer $b] getRoutingLevel]}
}}} $layers_seen]

# Sums by group, and by kind within the controls
proc add_up {key tree} {
  foreach field {buffers placement tree later loads routed spread net_spread needed slew_needed} {
    sum $key $field [dict get $tree $field]
  }
  sum $key trees 1
  foreach {layer length} [dict get $tree lengths] {
    sum $key layer,$layer $length
  }
  foreach {bank count} [dict get $tree served] {
    sum $key bank,$bank $count
  }
}

proc sum {key name value} {
  if {![info exists ::sums($key)] || ![dict exists $::sums($key) $name]} {
    dict set ::sums($key) $name 0
  }
  dict set ::sums($key) $name [expr {[dict get $::sums($key) $name] + $value}]
}
foreach tree $trees {
  add_up [dict get $tree group] $tree
  add_up total $tree
  if {[dict get $tree group] eq "controls"} {
    add_up "controls [dict get $tree kind]" $tree
  }
}

proc field {key name} {
  if {[info exists ::sums($key)] && [dict exists $::sums($key) $name]} {
    return [dict get $::sums($key) $name]
  }
  return 0
}

set channel [open $::env(REPAIR_GROUPS).new w]
proc out {line} {
  puts $::channel $line
}

out "Repair buffers and repeaters of [$block getName] in [file tail $::env(DESIGN_DB)] by net group"
out ""
out "Repeater spacing"
out "  $repeater from [file tail $liberty_file]: C_in [format %.3f $input_cap] fF, max slew [format %.0f $max_slew] ps"
out "  R_b is the slope of the mean rise and fall delay over the Liberty loads at [lindex $tables(cell_rise) 0 0] ps input slew"
out "  and R_b C_p its intercept. The wire delay is Elmore, r L (c L / 2 + C_in)."
out "  optimum: L = sqrt(2 R_b (C_in + C_p) / (r c)), the least delay per um"
out "  slew: L at which the slower output transition (input at the max slew) and ln(9) times"
out "  the wire's Elmore delay, added in quadrature, reach the max slew at the next repeater"
out "  A tree needs floor(sum over layers of length / spacing) repeaters, with the shorter spacing of each layer."
out ""
out [format "  %-10s %9s %9s %8s %8s %9s %9s %9s" layer "r ohm/um" "c fF/um" "R_b kohm" "C_p fF" "optimum" "slew um" "ps/mm"]
proc spacing_line {name resistance capacitance values} {
  lassign $values drive_resistance intrinsic optimum limit delay
  out [format "  %-10s %9.2f %9.4f %8.3f %8.2f %9.1f %9.1f %9.1f" $name [expr {$resistance * 1000.0}] \
    $capacitance $drive_resistance [expr {$intrinsic / $drive_resistance}] $optimum $limit $delay]
}
foreach layer $routing_layers {
  spacing_line $layer {*}$wire_rc($layer) $layer_spacing($layer)
}
spacing_line estimate $estimate_resistance $estimate_capacitance $estimate_spacing
out "  (estimate: the signal wire values that placement and repair price, from [file tail $::env(LAYER_PARASITICS_FILE)])"

out ""
out "Groups (lengths in um; spread is the mean half-perimeter of a tree's loads, and of loads and driver)"
out [format "  %-20s %6s %7s %9s %5s %5s %7s %10s %8s %8s %8s %8s" group trees buffers placement tree later loads routed \
  spread "with drv" needed "at slew"]
proc group_line {label key} {
  set trees [field $key trees]
  if {$trees == 0} {
    return
  }
  out [format "  %-20s %6d %7d %9d %5d %5d %7d %10.0f %8.1f %8.1f %8d %8d" $label $trees [field $key buffers] \
    [field $key placement] [field $key tree] [field $key later] [field $key loads] [field $key routed] \
    [expr {[field $key spread] / $trees}] [expr {[field $key net_spread] / $trees}] [field $key needed] \
    [field $key slew_needed]]
}
foreach group $groups {
  group_line $group $group
  if {$group eq "controls"} {
    foreach kind $control_kinds {
      group_line "  $kind" "controls $kind"
    }
  }
}
group_line total total

out ""
out "Routed length by layer (um)"
set line [format "  %-20s" group]
foreach layer $layers_seen {
  append line [format " %9s" $layer]
}
out $line
foreach group [concat $groups total] {
  if {[field $group trees] == 0} {
    continue
  }
  set line [format "  %-20s" $group]
  foreach layer $layers_seen {
    append line [format " %9.0f" [field $group layer,$layer]]
  }
  out $line
}

out ""
out "Buffers by the bank they serve (shared: several banks or none)"
set banks {}
foreach bank [$block getInsts] {
  if {[regexp {^u_bank(\d+)$} [$bank getName] -> index]} {
    lappend banks bank$index
  }
}
set banks [lsort -dictionary $banks]
set line [format "  %-20s" group]
foreach bank [concat $banks shared] {
  append line [format " %6s" $bank]
}
out $line
foreach group $groups {
  if {[field $group trees] == 0} {
    continue
  }
  set line [format "  %-20s" $group]
  foreach bank [concat $banks shared] {
    append line [format " %6d" [field $group bank,$bank]]
  }
  out $line
}

out ""
out "Trees with the most buffers"
out [format "  %-28s %-20s %7s %6s %8s %7s %7s" net group buffers loads routed spread needed]
foreach tree [lrange [lsort -integer -decreasing -index 0 [lmap tree $trees {list [dict get $tree buffers] $tree}]] 0 14] {
  set tree [lindex $tree 1]
  set group [dict get $tree group]
  if {[dict get $tree kind] ne ""} {
    append group " [dict get $tree kind]"
  }
  out [format "  %-28s %-20s %7d %6d %8.0f %7.0f %7d" [dict get $tree net] $group [dict get $tree buffers] \
    [dict get $tree loads] [dict get $tree routed] [dict get $tree spread] [dict get $tree needed]]
}
close $channel

# One line a tree, for sorting and plotting
set tree_table [file rootname $::env(REPAIR_GROUPS)]_trees.tsv
set channel [open $tree_table.new w]
out [join [concat net driver group kind buffers placement tree later loads routed $layers_seen spread net_spread \
  needed slew_needed sources destinations] \t]
foreach tree $trees {
  set line {}
  foreach field {net driver group kind buffers placement tree later loads} {
    lappend line [dict get $tree $field]
  }
  lappend line [format %.1f [dict get $tree routed]]
  foreach layer $layers_seen {
    set length 0.0
    if {[dict exists [dict get $tree lengths] $layer]} {
      set length [dict get [dict get $tree lengths] $layer]
    }
    lappend line [format %.1f $length]
  }
  lappend line [format %.1f [dict get $tree spread]] [format %.1f [dict get $tree net_spread]]
  foreach field {needed slew_needed sources destinations} {
    lappend line [dict get $tree $field]
  }
  out [join $line \t]
}
close $channel

file rename -force $tree_table.new $tree_table
file rename -force $::env(REPAIR_GROUPS).new $::env(REPAIR_GROUPS)
puts "repair_groups: [field total buffers] timing-repair buffers on [llength $trees] nets of [$block getName]"
