# {module {{cell instance} ...}} of a structural verilog netlist; an unreadable statement is an error
proc read_netlist {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all -line {//.*$} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text

    set modules {}
    set module ""
    set pattern {^(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(.*\)$}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        while {[regexp {^endmodule\M\s*(.*)$} $statement -> rest]} {
            set module ""
            set statement $rest
        }
        if {$statement eq ""} continue
        if {[regexp {^module\s+(\\\S+|[\w$]+)} $statement -> name]} {
            set module [string trimleft $name \\]
            dict set modules $module {}
            continue
        }
        if {$module eq ""} {
            error "statement outside a module: [string range $statement 0 80]"
        }
        if {[regexp {^(input|output|inout|wire|reg|tri|supply0|supply1|assign)\M} $statement]} continue
        if {![regexp $pattern $statement -> cell name]} {
            error "unreadable statement in $module: [string range $statement 0 80]"
        }
        dict lappend modules $module [list [string trimleft $cell \\] [string trimleft $name \\]]
    }
    return $modules
}

# {cell {area sequential}} of the liberty files
proc read_liberty_cells {paths} {
    set cells {}
    foreach path $paths {
        set channel [open $path]
        set text [read $channel]
        close $channel
        set starts [regexp -all -inline -indices -line {^\s*cell\s*\(\s*"?\w+"?\s*\)} $text]
        lappend starts [list [string length $text] 0]
        for {set i 0} {$i < [llength $starts] - 1} {incr i} {
            set body [string range $text [lindex $starts $i 0] [lindex $starts $i+1 0]-1]
            regexp {cell\s*\(\s*"?(\w+)"?} $body -> cell
            if {![regexp {\n\s*area\s*:\s*([0-9.eE+-]+)} $body -> area]} {
                set area 0.0
            }
            set sequential [regexp {\n\s*(ff|latch|ff_bank|latch_bank)\s*\(} $body]
            dict set cells $cell [list $area $sequential]
        }
    }
    return $cells
}
