# Structural Verilog reader shared by the cell audit and the cell counts

# Returns a dict: modules -> {module -> {cell type -> list of instance names}},
# tops -> modules that no other module instantiates
proc read_netlist {path} {
    if {![file readable $path]} { error "cannot read $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel

    # Comments, attributes and directives
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text
    regsub -all -line {^\s*`.*$} $text " " text

    # Escaped names may hold any character, so their punctuation is neutralised
    # before the text is cut into statements
    set plain ""
    set start 0
    foreach span [regexp -all -indices -inline {\\\S+} $text] {
        lassign $span first last
        append plain [string range $text $start [expr {$first - 1}]]
        append plain [string map {; _ ( _ ) _ , _ # _ . _} [string range $text [expr {$first + 1}] $last]]
        set start [expr {$last + 1}]
    }
    append plain [string range $text $start end]
    regsub -all {\mendmodule\M} $plain "endmodule;" plain

    set keywords {input output inout wire reg tri wand wor supply0 supply1 assign parameter localparam defparam genvar specparam real integer}
    set modules {}
    set module ""
    foreach statement [split $plain ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        set first [lindex [regexp -inline {^\S+} $statement] 0]
        if {$first eq "module" || $first eq "macromodule"} {
            regexp {^\S+\s+([^\s(#]+)} $statement -> module
            dict set modules $module {}
            continue
        }
        if {$first eq "endmodule"} {
            set module ""
            continue
        }
        if {$first in $keywords || $module eq ""} continue

        # Cell type, parameters if any, instance name
        if {![regexp {^([A-Za-z_][\w$]*)\s*(.*)$} $statement -> type rest]} {
            error "$path: cannot read '[string range $statement 0 80]' in $module"
        }
        if {[string index $rest 0] eq "#"} {
            set depth 0
            set at [string first ( $rest]
            for {set index $at} {$index < [string length $rest]} {incr index} {
                switch -- [string index $rest $index] {
                    ( { incr depth }
                    ) { incr depth -1; if {!$depth} break }
                }
            }
            set rest [string trimleft [string range $rest [expr {$index + 1}] end]]
        }
        if {![regexp {^([^\s(]+)\s*\(} $rest -> instance]} {
            error "$path: cannot read '[string range $statement 0 80]' in $module"
        }
        set cells [dict get $modules $module]
        dict lappend cells $type $instance
        dict set modules $module $cells
    }

    set instantiated {}
    dict for {name cells} $modules {
        foreach type [dict keys $cells] {
            if {[dict exists $modules $type]} { lappend instantiated $type }
        }
    }
    set tops {}
    foreach name [dict keys $modules] {
        if {$name ni $instantiated} { lappend tops $name }
    }
    return [dict create modules $modules tops $tops]
}

# Leaf instances below a module, flattened: dict cell type -> list of paths
proc flat_instances {netlist module {prefix ""}} {
    set modules [dict get $netlist modules]
    set found {}
    dict for {type instances} [dict get $modules $module] {
        foreach instance $instances {
            if {[dict exists $modules $type]} {
                dict for {leaf paths} [flat_instances $netlist $type "$prefix$instance/"] {
                    foreach path $paths { dict lappend found $leaf $path }
                }
            } else {
                dict lappend found $type "$prefix$instance"
            }
        }
    }
    return $found
}
