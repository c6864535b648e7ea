# scan chains
# One chain for each scan_in bit, stitched by location after the first global placement.
# A chain passes into another clock only through a lockup latch, and the stages of a
# synchronizer stay next to each other.

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# the cell's input pin where it passes a signal straight on, with 1 where it inverts
proc scan_pass {master clock} {
    if {[regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp)_\d+$} $master -> kind]} {
        return [list A [string match *inv* $kind]]
    }
    if {$clock && [regexp {__s?dlclkp_\d+$} $master]} {
        return [list CLK 0]
    }
    return {}
}

# {name, inversions, cell} at the head of a net behind buffers: a port's name, or the
# driving cell's instance/pin; the cell is NULL at a port or an undriven net
proc scan_source {net clock} {
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted NULL]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return [list none $inverted NULL]
        }
        set inst [$driver getInst]
        set pass [scan_pass [[$inst getMaster] getName] $clock]
        if {$pass eq ""} {
            return [list [$inst getName]/[[$driver getMTerm] getName] $inverted $inst]
        }
        set inverted [expr {$inverted ^ [lindex $pass 1]}]
        set net [[$inst findITerm [lindex $pass 0]] getNet]
        if {$net eq "NULL"} {
            return [list none $inverted NULL]
        }
    }
}

# input pins that a net reaches through buffers, and whether a port reads it
proc scan_loads {net} {
    set loads {}
    set port 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} {
            set port 1
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[llength [scan_pass $master 0]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $port]
}

# a net that a tie cell alone drives and nothing reads goes, with the tie cell
proc scan_drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver [scan_driver $net]
    if {[llength [$net getITerms]] != 1 || $driver eq "NULL"} return
    set tie [$driver getInst]
    if {![string match *__conb_* [[$tie getMaster] getName]]} return
    foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [[$iterm getMTerm] getSigType] eq "SIGNAL"} return
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}

proc scan_center {inst dbu} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc scan_port_center {bterm dbu} {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return {}
}

proc scan_distance {from to} {
    if {$from eq "" || $to eq ""} {
        return 0.0
    }
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# consecutive parts of the units that hold the quotas of flops
proc scan_cut {units quotas} {
    set parts {}
    set part {}
    set filled 0
    set goal 0
    set quotas [lassign $quotas quota]
    incr goal $quota
    foreach unit $units {
        set size [llength [lindex $unit 0]]
        if {$filled + $size / 2.0 > $goal && [llength $quotas]} {
            lappend parts $part
            set part {}
            set quotas [lassign $quotas quota]
            incr goal $quota
        }
        lappend part $unit
        incr filled $size
    }
    lappend parts $part
    return $parts
}

# regions of equal flop count: columns west to east, rows south to north in each
proc scan_regions {units quotas columns rows} {
    set column_quotas {}
    for {set c 0} {$c < $columns} {incr c} {
        lappend column_quotas [tcl::mathop::+ {*}[lrange $quotas [expr {$c * $rows}] [expr {($c + 1) * $rows - 1}]]]
    }
    set regions {}
    set c 0
    foreach column [scan_cut [lsort -real -index 2 $units] $column_quotas] {
        set row_quotas [lrange $quotas [expr {$c * $rows}] [expr {($c + 1) * $rows - 1}]]
        lappend regions {*}[scan_cut [lsort -real -index 3 $column] $row_quotas]
        incr c
    }
    return $regions
}

# serpentine stripes up or down a part of a region
proc scan_serpentine {units upward} {
    if {[llength $units] < 2} {
        return $units
    }
    set xs [lmap unit $units {lindex $unit 2}]
    set ys [lmap unit $units {lindex $unit 3}]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set stripe [expr {max(2.72, sqrt(2.0 * $width * $height / [llength $units]))}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach unit $units {
        set band [expr {int(([lindex $unit 3] - $bottom) / $stripe)}]
        set x [lindex $unit 2]
        set along [expr {$band % 2 == ($upward ? 0 : 1) ? $x : -$x}]
        lappend keyed [list [expr {$upward ? $band : -$band}] $along $unit]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    lmap item $keyed {lindex $item 2}
}

# order in a region: up its west half and back down its east half
proc scan_order {units main_domain} {
    set sorted [lsort -real -index 2 $units]
    set half [expr {[llength $sorted] / 2}]
    set order [concat [scan_serpentine [lrange $sorted 0 $half-1] 1] [scan_serpentine [lrange $sorted $half end] 0]]

    # Each other domain is one segment. Falling-edge segments lead the chain, since a
    # falling-edge flop behind a rising-edge one takes the bit in the same cycle and adds
    # no stage. Rising-edge segments sit inside the chain, never at its ends.
    set main {}
    set others {}
    set first {}
    foreach unit $order {
        set domain [lindex $unit 1]
        if {$domain eq $main_domain} {
            lappend main $unit
        } else {
            if {![dict exists $others $domain]} {
                dict set first $domain [llength $main]
            }
            dict lappend others $domain $unit
        }
    }
    set order $main
    set leading {}
    foreach domain [lsort [dict keys $others]] {
        if {[lindex $domain 1] eq "fall"} {
            lappend leading {*}[dict get $others $domain]
            continue
        }
        set at [dict get $first $domain]
        if {[llength $main] >= 2} {
            set at [expr {min(max($at, 1), [llength $order] - 1)}]
        }
        set order [linsert $order $at {*}[dict get $others $domain]]
    }
    set order [concat $leading $order]
    return $order
}

# the stitching runs in a procedure, so that the stage's own variables stay as they were
proc scan_stitch {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # flops and their clock domains
    set scan_flops {}
    set clock_domains {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set clock_pin [$inst findITerm CLK]
        set falling 0
        if {$clock_pin eq "NULL"} {
            set clock_pin [$inst findITerm CLK_N]
            set falling 1
        }
        set clock_net [$clock_pin getNet]
        if {$clock_net eq "NULL"} {
            error "scan_stitch: [$inst getName] has no clock"
        }
        if {![dict exists $clock_domains $clock_net]} {
            dict set clock_domains $clock_net [scan_source $clock_net 1]
        }
        lassign [dict get $clock_domains $clock_net] root inverted
        set edge [expr {$falling ^ $inverted ? "fall" : "rise"}]
        dict set scan_flops $inst [list $root $edge]
    }
    if {[dict size $scan_flops] == 0} {
        error "scan_stitch: no scan flop, run scan_swap first"
    }

    # A flop whose output reaches only the data pin of one flop on its clock keeps that flop
    # next in the chain. Every synchronizer stage but the last is such a flop, so its output
    # then feeds its next stage alone, and no chain ends on it.
    set next_flop {}
    set has_previous {}
    dict for {inst domain} $scan_flops {
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} continue
        lassign [scan_loads [$q getNet]] loads port
        if {$port || [llength $loads] != 1} continue
        set load [lindex $loads 0]
        set next [$load getInst]
        if {$next eq $inst || [[$load getMTerm] getName] ne "D" || ![dict exists $scan_flops $next]} continue
        if {[dict get $scan_flops $next] ne $domain} continue
        dict set next_flop $inst $next
        dict set has_previous $next 1
    }

    # units of up to eight such flops, else single flops
    set units {}
    set in_unit {}
    dict for {inst domain} $scan_flops {
        if {[dict exists $has_previous $inst]} continue
        set members {}
        set member $inst
        while {1} {
            lappend members $member
            dict set in_unit $member 1
            if {![dict exists $next_flop $member]} break
            set member [dict get $next_flop $member]
            if {[llength $members] == 8} {
                lappend units [list $members $domain {*}[scan_center [lindex $members 0] $dbu]]
                set members {}
            }
        }
        lappend units [list $members $domain {*}[scan_center [lindex $members 0] $dbu]]
    }
    dict for {inst domain} $scan_flops {
        if {![dict exists $in_unit $inst]} {
            lappend units [list [list $inst] $domain {*}[scan_center $inst $dbu]]
        }
    }

    # the domain with most flops holds the chain ends
    set domain_sizes {}
    foreach unit $units {
        dict incr domain_sizes [lindex $unit 1] [llength [lindex $unit 0]]
    }
    set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_sizes] 0]

    # ports, west to east
    set chain_count 0
    set port_places {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        if {[$block findBTerm scan_out\[$index\]] eq "NULL"} {
            error "scan_stitch: scan_in\[$index\] has no scan_out\[$index\]"
        }
        set x $index
        foreach pin [$bterm getBPins] {
            set x [expr {[[$pin getBBox] xMin] / double($dbu)}]
        }
        lappend port_places [list $index $x]
        incr chain_count
    }
    if {$chain_count == 0} {
        error "scan_stitch: the design has no scan_in port"
    }
    set port_order [lmap place [lsort -real -index 1 $port_places] {lindex $place 0}]

    # regions
    set total [dict size $scan_flops]
    set die [$block getDieArea]
    set columns 1
    set best 1e9
    for {set c 1} {$c <= $chain_count} {incr c} {
        if {$chain_count % $c} continue
        set wanted [expr {sqrt($chain_count * double([$die dx]) / [$die dy])}]
        if {abs($c - $wanted) < $best} {
            set best [expr {abs($c - $wanted)}]
            set columns $c
        }
    }
    set rows [expr {$chain_count / $columns}]
    set quotas {}
    for {set k 0} {$k < $chain_count} {incr k} {
        lappend quotas [expr {$total / $chain_count + ($k < $total % $chain_count)}]
    }
    set regions [scan_regions $units $quotas $columns $rows]

    # A small domain goes whole into the chain that holds most of it, so that it costs two
    # lockup latches; the other chains give up the same number of flops.
    set whole {}
    dict for {domain size} $domain_sizes {
        if {$domain eq $main_domain} continue
        set counts [lmap region $regions {
            llength [concat {*}[lmap unit $region {expr {[lindex $unit 1] eq $domain ? [lindex $unit 0] : [continue]}}]]
        }]
        set k [lsearch -exact $counts [tcl::mathfunc::max {*}$counts]]
        if {$size <= 0.9 * [lindex $quotas $k]} {
            dict set whole $domain $k
            lset quotas $k [expr {[lindex $quotas $k] - $size}]
        }
    }
    if {[dict size $whole]} {
        set spread [lmap unit $units {expr {[dict exists $whole [lindex $unit 1]] ? [continue] : $unit}}]
        set regions [scan_regions $spread $quotas $columns $rows]
        foreach unit $units {
            set domain [lindex $unit 1]
            if {[dict exists $whole $domain]} {
                set k [dict get $whole $domain]
                lset regions $k [linsert [lindex $regions $k] end $unit]
            }
        }
    }
    if {[llength $regions] != $chain_count} {
        error "scan_stitch: [llength $regions] regions for $chain_count chains"
    }

    # stitching
    set scan_lockups 0
    set scan_wire 0.0
    set chains {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set index [lindex $port_order $k]
        set order [scan_order [lindex $regions $k] $main_domain]

        set previous [[$block findBTerm scan_in\[$index\]] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_in\[$index\]]
            [$block findBTerm scan_in\[$index\]] connect $previous
        }
        set point [scan_port_center [$block findBTerm scan_in\[$index\]] $dbu]
        set previous_domain $main_domain
        set previous_clock ""
        set previous_inst ""
        set elements {}
        set bit 0
        foreach unit $order {
            set domain [lindex $unit 1]
            # A lockup latch on the launching clock, open while that clock rests, where the
            # chain passes to another clock on the same edge. From a falling edge to a rising
            # one the half period already holds the bit.
            if {[lindex $domain 0] ne [lindex $previous_domain 0] && [lindex $domain 1] eq [lindex $previous_domain 1] && $previous_clock ne ""} {
                set latch_master [expr {[lindex $previous_domain 1] eq "rise" ? "sky130_fd_sc_hd__dlxtn_1" : "sky130_fd_sc_hd__dlxtp_1"}]
                set latch_pin [expr {[lindex $previous_domain 1] eq "rise" ? "GATE_N" : "GATE"}]
                set name scan_lockup_${index}_$scan_lockups
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster $latch_master] $name]
                [$latch findITerm D] connect $previous
                [$latch findITerm $latch_pin] connect $previous_clock
                set previous [odb::dbNet_create $block ${name}_q]
                [$latch findITerm Q] connect $previous
                $latch setLocation {*}[$previous_inst getLocation]
                $latch setPlacementStatus PLACED
                lappend elements [list lockup $name $latch_master {*}$previous_domain -]
                incr scan_lockups
            }
            foreach inst [lindex $unit 0] {
                set center [scan_center $inst $dbu]
                set scan_wire [expr {$scan_wire + [scan_distance $point $center]}]
                set point $center
                [$inst findITerm SCD] connect $previous
                set q [$inst findITerm Q]
                if {[$q getNet] eq "NULL"} {
                    $q connect [odb::dbNet_create $block scan_q_${k}_$bit]
                }
                set previous [$q getNet]
                set previous_clock [[$inst findITerm [expr {[$inst findITerm CLK] eq "NULL" ? "CLK_N" : "CLK"}]] getNet]
                set previous_inst $inst
                lappend elements [list flop [$inst getName] [[$inst getMaster] getName] {*}$domain $bit]
                incr bit
            }
            set previous_domain $domain
        }

        # The scan output is the last flop ANDed with scan_en, so that it stays low in functional
        # operation, where most last flops have no reset and would leave the port unknown.
        set gate_name scan_out_gate_$index
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1] $gate_name]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
        set previous [odb::dbNet_create $block ${gate_name}_x]
        [$gate findITerm X] connect $previous
        $gate setLocation {*}[$previous_inst getLocation]
        $gate setPlacementStatus PLACED

        # the scan output takes the gate, through the port's buffer where the flow has put one
        set out_term [$block findBTerm scan_out\[$index\]]
        set scan_wire [expr {$scan_wire + [scan_distance $point [scan_port_center $out_term $dbu]]}]
        set out_net [$out_term getNet]
        set driver [expr {$out_net eq "NULL" ? "NULL" : [scan_driver $out_net]}]
        set pass [expr {$driver eq "NULL" ? {} : [scan_pass [[[$driver getInst] getMaster] getName] 0]}]
        if {[llength $pass] && ![lindex $pass 1]} {
            set input [[$driver getInst] findITerm A]
            set old [$input getNet]
            $input disconnect
            $input connect $previous
            scan_drop_tie $old
        } else {
            if {$out_net ne "NULL"} {
                $out_term disconnect
                scan_drop_tie $out_net
            }
            $out_term connect $previous
        }
        lappend chains [list $index $bit $elements]
    }

    # every scan flop in one chain, chains within the balance
    set lengths [lmap chain $chains {lindex $chain 1}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {[tcl::mathop::+ {*}$lengths] != [dict size $scan_flops]} {
        error "scan_stitch: [tcl::mathop::+ {*}$lengths] flops stitched of [dict size $scan_flops]"
    }
    if {$longest - $shortest > 0.05 * $longest} {
        error "scan_stitch: chains of $shortest to $longest flops are not within 5%"
    }
    dict for {inst domain} $scan_flops {
        if {[[$inst findITerm SCD] getNet] eq "NULL"} {
            error "scan_stitch: [$inst getName] has no scan input"
        }
    }

    # chain description for the shift simulation
    set chain_file [file join $::env(FLOW_DIR) scan_chains.txt]
    file mkdir [file dirname $chain_file]
    set channel [open $chain_file w]
    puts $channel [join {chain scan_in scan_out position kind instance cell clock edge bit} \t]
    foreach chain $chains {
        lassign $chain index length elements
        set position 0
        foreach element $elements {
            lassign $element kind name master clock edge bit
            regsub -all {\\(.)} $name {\1} name
            puts $channel [join [list $index scan_in\[$index\] scan_out\[$index\] $position $kind $name $master $clock $edge $bit] \t]
            incr position
        }
    }
    close $channel

    puts "scan_stitch chains $chain_count"
    puts "scan_stitch flops [dict size $scan_flops]"
    puts "scan_stitch chain_flops $shortest-$longest"
    puts "scan_stitch kept_next [dict size $next_flop]"
    puts "scan_stitch lockup_latches $scan_lockups"
    puts [format "scan_stitch wire_mm %.1f" [expr {$scan_wire / 1000.0}]]
    puts "scan_stitch domains [join [lmap {domain size} $domain_sizes {string cat [join $domain /] =$size}] {, }]"
    puts "scan_stitch chain_file $chain_file"
}
scan_stitch
