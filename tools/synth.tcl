# Synthesis of one level, run as: gatesyn tools/synth.tcl key=value ...

# Settings from the make include
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set setting($key) $value
}
foreach key {top rtl sdc libs macro_libs lefs dont_use stage_dont_use out threads} {
    if {![info exists setting($key)]} { error "synth.tcl: $key is not set" }
}
if {![info exists setting(blackboxes)]} { set setting(blackboxes) "" }
set top $setting(top)
set out $setting(out)
file mkdir $out

proc read_lines {path} {
    set channel [open $path]
    set lines {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne ""} { lappend lines $line }
    }
    close $channel
    return $lines
}

set_thread_count $setting(threads)

# Libraries: cells at the slow corner (LVT first), then the SRAM macros
foreach lib [read_lines $setting(libs)] { read_liberty $lib }
foreach lib $setting(macro_libs) { read_liberty $lib }
set_dont_use [concat [read_lines $setting(dont_use)] $setting(stage_dont_use)]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Wires of the kit
foreach lef $setting(lefs) { read_lef $lef }
if {[info exists setting(wire_rc)]} { flow_source $setting(wire_rc) }

# Design
set read_options [list -top $top]
foreach box $setting(blackboxes) { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$setting(rtl)

# Registers stay as written and store the RTL's value, so that equivalence
# and the register-level sign-off checks pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints of the functional mode. They count port budgets from the mean
# clock arrival at the registers; gatesyn counts port delays on a real clock
# from its source, a clock tree earlier, so here the budgets go on virtual
# clocks of the same periods, which it counts from the registers' edge.
set channel [open $setting(sdc)]
set constraints [read $channel]
close $channel
set virtual_clocks {
proc at_mean_arrival {clock} {
    set virtual virtual_$clock
    if {![llength [get_clocks -quiet $virtual]]} {
        create_clock -name $virtual -period [get_property [get_clocks $clock] period]
    }
    return [list -clock $virtual]
}
}
set helper "source /opt/signoff/sdc.tcl"
if {[string first $helper $constraints] < 0} { error "synth.tcl: $setting(sdc) does not source the port budget helper" }
set constraints [string map [list $helper "$helper\n$virtual_clocks"] $constraints]
set synthesis_sdc [file join $out [file tail $setting(sdc)]]
set channel [open $synthesis_sdc w]
puts -nonewline $channel $constraints
close $channel
read_sdc -read_dir /opt/signoff $synthesis_sdc

# Build
synthesize -stages [file join $out stages] -removed [file join $out removed.txt]

# Results
report_results > [file join $out results.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 20 > [file join $out worst_paths.txt]
report_checks -path_count 400 -format end > [file join $out endpoints.txt]
report_check_types -violators > [file join $out design_rules.txt]
report_cell_usage > [file join $out cell_usage.txt]
report_self_check > [file join $out self_check.txt]
write_register_record [file join $out registers.tsv]
write_netlist [file join $out $top.v]
