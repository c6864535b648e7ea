# usage: tclsh scripts/slack_gate.tcl STAGE RECORD PENDING
# a negative slack or total, or a router violation, antenna net or overflow, in the stage record
# must stand in the pending list as flow_STAGE_FIGURE
lassign $argv stage record pending

if {![file readable $record]} {
    puts "slack_gate: $stage FAIL, no record $record"
    exit 2
}

set listed {}
if {[file readable $pending]} {
    set channel [open $pending]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend listed [lindex [split $line] 0]
    }
    close $channel
}

set channel [open $record]
set lines [split [read $channel] \n]
close $channel

set checked 0
set misses 0
foreach line $lines {
    if {![regexp {^(\S*(slack|tns|violations|antenna_nets|overflow)\S*)\s+(\S+)$} $line -> figure kind value]} {
        continue
    }
    if {![string is double -strict $value]} {
        puts "slack_gate: $stage FAIL, unreadable figure: $line"
        exit 2
    }
    incr checked
    if {$kind in {slack tns} ? $value >= 0 : $value == 0} {
        continue
    }
    set key flow_${stage}_$figure
    if {$key in $listed} {
        puts "slack_gate: $figure $value, listed as $key"
    } else {
        puts "slack_gate: $figure $value, not listed as $key"
        incr misses
    }
}

if {$checked == 0} {
    puts "slack_gate: $stage FAIL, no slack figure in $record"
    exit 2
}
if {$misses > 0} {
    puts "slack_gate: $stage FAIL, $misses figures out of bounds and not in $pending"
    exit 1
}
puts "slack_gate: $stage PASS, $checked figures"
