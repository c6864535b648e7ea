# scan flops
# Every flop becomes its scan twin, synchronizer stages included, so that full scan reaches
# every register. The twins have more pins than the flops, so each instance is made anew
# under its own name and takes over the old connections. The swap runs in a procedure, so
# that the stage's own variables stay as they were.
proc scan_swap {} {
    set block [ord::get_db_block]
    set enable_term [$block findBTerm scan_en]
    if {$enable_term eq "NULL"} {
        error "scan_swap: the design has no scan_en port"
    }
    set enable [$enable_term getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block scan_en]
        $enable_term connect $enable
    }

    set swaps {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_\d+)$} $master -> prefix flop]} {
            continue
        }
        set twin [[ord::get_db] findMaster ${prefix}s$flop]
        if {$twin eq "NULL"} {
            error "scan_swap: $master has no scan twin"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst

        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $enable
        if {$status ne "NONE"} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            $inst setPlacementStatus $status
        }
        dict incr swaps [$twin getName]
    }

    set flops 0
    dict for {master count} $swaps {
        puts [format "scan_swap %-32s %d" $master $count]
        incr flops $count
    }
    puts "scan_swap flops $flops"
    if {$flops == 0} {
        error "scan_swap: the design has no flop"
    }
}
scan_swap
