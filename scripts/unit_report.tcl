# usage: tclsh scripts/unit_report.tcl NETLIST TOP REPORT LIBERTY...
# cells, registers and area by unit of a netlist that keeps the rtl hierarchy

source [file join [file dirname [info script]] netlist.tcl]

proc fail {text} {
    puts stderr "unit_report: $text"
    exit 2
}

if {[llength $argv] < 4} {
    fail "usage: unit_report.tcl NETLIST TOP REPORT LIBERTY..."
}
lassign $argv netlist top report
if {[catch {read_netlist $netlist} modules]} {
    fail "$netlist: $modules"
}
set library [read_liberty_cells [lrange $argv 3 end]]
if {![dict exists $modules $top]} {
    fail "$netlist has no module $top"
}

# {cells registers area macro_area} of a module with everything below it
proc totals {module} {
    global modules library sums
    if {[info exists sums($module)]} {
        return $sums($module)
    }
    set result {0 0 0.0 0.0}
    foreach entry [dict get $modules $module] {
        set cell [lindex $entry 0]
        if {[dict exists $modules $cell]} {
            set result [lmap a $result b [totals $cell] {expr {$a + $b}}]
        } elseif {[dict exists $library $cell]} {
            lassign [dict get $library $cell] area sequential
            if {[string match sky130_sram_* $cell]} {
                lset result 3 [expr {[lindex $result 3] + $area}]
            } else {
                lset result 0 [expr {[lindex $result 0] + 1}]
                lset result 1 [expr {[lindex $result 1] + $sequential}]
                lset result 2 [expr {[lindex $result 2] + $area}]
            }
        } else {
            fail "no liberty cell or module $cell in $module"
        }
    }
    set sums($module) $result
    return $result
}

# a derivative's top only wraps the block, so its units are those of the block inside
set unit_module $top
set prefix ""
set children [lmap entry [dict get $modules $top] { if {[dict exists $modules [lindex $entry 0]]} { set entry } else continue }]
if {[llength $children] == 1} {
    lassign [lindex $children 0] unit_module prefix
    append prefix .
}

# units: the instances under the top, with generate indexes folded
set own {0 0 0.0 0.0}
set units {}
set kinds {}
foreach entry [concat [dict get $modules $unit_module] [expr {$unit_module eq $top ? {} : [lsearch -all -inline -not -exact [dict get $modules $top] [lindex $children 0]]}]] {
    lassign $entry cell name
    if {[dict exists $modules $cell]} {
        regsub -all {\[\d+\]} $prefix$name {[*]} unit
        regsub {\$.*$} $cell {} kind
        dict set kinds $unit $kind
        dict lappend units $unit [totals $cell]
    } else {
        lassign [dict get $library $cell] area sequential
        if {[string match sky130_sram_* $cell]} {
            lset own 3 [expr {[lindex $own 3] + $area}]
        } else {
            lset own 0 [expr {[lindex $own 0] + 1}]
            lset own 1 [expr {[lindex $own 1] + $sequential}]
            lset own 2 [expr {[lindex $own 2] + $area}]
        }
    }
}
set all [totals $top]

set channel [open $report w]
puts $channel [format "%-40s %-24s %6s %9s %9s %12s %12s %12s" unit module count cells registers area_um2 cells_each area_each]
foreach unit [lsort -dictionary [dict keys $units]] {
    set figures [dict get $units $unit]
    set count [llength $figures]
    set cells 0
    set registers 0
    set area 0.0
    foreach item $figures {
        incr cells [lindex $item 0]
        incr registers [lindex $item 1]
        set area [expr {$area + [lindex $item 2]}]
    }
    puts $channel [format "%-40s %-24s %6d %9d %9d %12.0f %12.0f %12.0f" $unit [dict get $kinds $unit] $count $cells $registers $area \
        [expr {double($cells) / $count}] [expr {$area / $count}]]
}
puts $channel [format "%-40s %-24s %6s %9d %9d %12.0f" "(top logic)" $top - {*}[lrange $own 0 2]]
puts $channel [format "%-40s %-24s %6s %9d %9d %12.0f" "(total)" $top - {*}[lrange $all 0 2]]
puts $channel ""
puts $channel [format "macro area %.0f um2" [lindex $all 3]]
close $channel
puts "unit_report: [lindex $all 0] cells, [format %.0f [lindex $all 2]] um2 of cells in [dict size $units] units, see $report"
