source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_SC_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The bad case takes one cluster away, the one nearest the most registers.
set drop_nearest [expr {[info exists ::env(CHECK_DROP_CLUSTER)] && $::env(CHECK_DROP_CLUSTER) ne ""}]

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_spares PASS $name: $detail"
  } else {
    incr failed
    puts "check_spares FAIL $name: $detail"
  }
}

proc area_of {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# synthesized cell area, macros aside
set synth_area 0.0
set synth_file [open $::env(CHECK_SYNTH)]
set unknown {}
while {[gets $synth_file line] >= 0} {
  if {[regexp {^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(} $line -> cell]} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      lappend unknown $cell
    } else {
      set synth_area [expr {$synth_area + [area_of $master]}]
    }
  }
}
close $synth_file
if {[llength $unknown] || $synth_area == 0.0} {
  puts "check_spares FAIL synthesis: [llength $unknown] cells without a view, area $synth_area"
  exit 1
}

# clusters and registers
set expected [dict create [regsub {^sky130_fd_sc_hd__} $tie_master {}] 1]
foreach {name count} $spare_cluster {
  dict set expected [regsub {^sky130_fd_sc_hd__} $name {}] $count
}
set clusters [dict create]
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  } elseif {[regexp $spare_register_pattern [$master getName]]} {
    lappend registers $inst
  }
}

set spare_area 0.0
set incomplete {}
set scan_spares {}
set centres [dict create]
dict for {cluster insts} $clusters {
  set kinds [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    dict incr kinds [regsub {^sky130_fd_sc_hd__} [$master getName] {}]
    set spare_area [expr {$spare_area + [area_of $master]}]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # a spare register is a scan cell whose scan enable is tied, so it is on no chain
    if {[regexp $spare_register_pattern [$master getName]]} {
      set enable [$inst findITerm SCE]
      if {$enable eq "NULL" || [$enable getNet] eq "NULL" || ![string match ${spare_prefix}*_lo [[$enable getNet] getName]]} {
        lappend scan_spares [$inst getName]
      }
    }
  }
  if {[lsort -stride 2 $kinds] ne [lsort -stride 2 $expected]} {
    lappend incomplete $cluster
  }
  dict set centres $cluster [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# nearest cluster of every register
proc nearest {x y} {
  global centres
  set best {}
  set best_distance Inf
  dict for {cluster centre} $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $cluster
    }
  }
  list $best $best_distance
}

proc reach_figures {} {
  global registers dbu spare_reach
  set far {}
  set worst 0.0
  set served [dict create]
  foreach inst $registers {
    lassign [$inst getLocation] x y
    lassign [nearest [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] cluster distance
    dict incr served $cluster
    set worst [expr {max($worst, $distance)}]
    if {$distance > $spare_reach} {
      lappend far "[$inst getName] [format %.0f $distance] um"
    }
  }
  list $worst $far $served
}

lassign [reach_figures] worst far served
if {$drop_nearest} {
  set busiest [lindex [lsort -stride 2 -index 1 -integer -decreasing $served] 0]
  dict unset centres $busiest
  puts "check_spares cluster $busiest taken away, the nearest for [dict get $served $busiest] registers"
  lassign [reach_figures] worst far served
}

set cluster_count [dict size $centres]
set share [expr {$spare_area / $synth_area}]
check clusters [expr {$cluster_count > 0 && [llength $incomplete] == 0}] \
  "$cluster_count clusters, [llength $incomplete] without the planned mix[expr {[llength $incomplete] ? ": [lrange $incomplete 0 4]" : ""}]"
check reach [expr {$cluster_count > 0 && [llength $far] == 0}] \
  "[llength $registers] registers, farthest [format %.1f $worst] um from a cluster against [format %.0f $spare_reach] um, [llength $far] beyond[expr {[llength $far] ? ": [join [lrange $far 0 4] {, }]" : ""}]"
check area [expr {$share >= $spare_area_min && $share <= $spare_area_max}] \
  "[format %.1f $spare_area] um2 of spares, [format %.2f [expr {100 * $share}]]% of the synthesized [format %.0f $synth_area] um2 against [format %.0f [expr {100 * $spare_area_min}]]% to [format %.0f [expr {100 * $spare_area_max}]]%"
check scan [expr {[llength $scan_spares] == 0}] \
  "[llength $scan_spares] spare registers without a scan input or with a scan enable that is not tied[expr {[llength $scan_spares] ? ": [lrange $scan_spares 0 4]" : ""}]"

puts "check_spares: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
