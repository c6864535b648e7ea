# usage: tclsh scripts/banned_cells.tcl NETLIST BANNED_LIST REPORT
# exit 0 clean, 1 banned cells found, 2 the check could not run

source [file join [file dirname [info script]] netlist.tcl]

proc fail {text} {
    puts stderr "banned_cells: $text"
    exit 2
}

if {[llength $argv] != 3} {
    fail "usage: banned_cells.tcl NETLIST BANNED_LIST REPORT"
}
lassign $argv netlist banned_list report

# banned cells and their rules
if {[catch {open $banned_list} channel]} {
    fail "cannot read $banned_list"
}
set banned {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} {
        fail "unreadable line in $banned_list: $line"
    }
    dict set banned {*}$line
}
close $channel
if {[dict size $banned] == 0} {
    fail "$banned_list lists no cell"
}

if {[catch {read_netlist $netlist} modules]} {
    fail "$netlist: $modules"
}
set instances 0
set found {}
dict for {module cells} $modules {
    foreach entry $cells {
        lassign $entry cell name
        incr instances
        if {[dict exists $banned $cell]} {
            dict lappend found $cell [list $module $name]
        }
    }
}
if {$instances == 0} {
    fail "no instance in $netlist"
}

# report
set count 0
dict for {cell names} $found {
    incr count [llength $names]
}
set channel [open $report w]
puts $channel "netlist $netlist"
puts $channel "instances $instances"
puts $channel "banned $count"
puts $channel ""
puts $channel [format "%-40s %-16s %s" cell rule count]
foreach cell [lsort [dict keys $found]] {
    puts $channel [format "%-40s %-16s %d" $cell [dict get $banned $cell] [llength [dict get $found $cell]]]
}
if {$count > 0} {
    puts $channel ""
    puts $channel [format "%-40s %-24s %s" cell module instance]
    foreach cell [lsort [dict keys $found]] {
        foreach entry [dict get $found $cell] {
            puts $channel [format "%-40s %-24s %s" $cell {*}$entry]
        }
    }
}
close $channel

if {$count > 0} {
    puts stderr "banned_cells: $count banned instances in $netlist, see $report"
    exit 1
}
puts "banned_cells: no banned cell among $instances instances of $netlist"
