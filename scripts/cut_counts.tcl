source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {text} {
  puts "cut_counts FAIL: $text"
  exit 1
}

foreach name {FLOW_TECH_LEF FLOW_SC_LEF FLOW_MACRO_LEFS CUT_DEF CUT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(FLOW_TECH_LEF) $::env(FLOW_SC_LEF) $::env(FLOW_MACRO_LEFS) $::env(CUT_DEF)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set started [clock milliseconds]
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_SC_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CUT_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# unit kind by the first level of a cell name
set unit_rules {
  {^g_capture\[\d+\]$}         capture
  {^g_encoder\[\d+\]$}         encoder
  {^g_table\[\d+\]$}           table
  {^g_flight\[\d+\]$}          flight
  {^g_buffer\[\d+\]$}          buffer
  {^g_bank\[\d+\]$}            bank
  {^u_crossbar$}               crossbar
  {^u_readout$}                readout
  {^u_regfile$}                regfile
  {^u_sweep$}                  sweep
  {^u_start_join$}             start_join
  {^u_coarse$}                 coarse
  {^u_bridge_\w+$}             bridge
  {^u_(core|apb)_reset$}       top
  {^u_irq_sync$}               top
}

# crossing classes, first match wins
# A rule matches when a tag of the driver matches its driver column and a tag of a sink across
# the cut matches its sink column. Every end is tagged with its unit kind, and also with sram
# (a macro pin), clock (a clock pin), scan (a scan flop's SCD or SCE, or a scan port) or port.
set class_rules {
  clock                     *                          clock
  scan                      scan                       *
  scan                      *                          scan
  {sram pins}               sram                       *
  {sram pins}               *                          sram
  {table lookup}            encoder                    table
  {table lookup}            table                      {flight start_join}
  {encoder outputs}         encoder                    *
  {flight times}            flight                     buffer
  {buffer to crossbar}      buffer                     crossbar
  {buffer to crossbar}      crossbar                   buffer
  {crossbar to bank}        crossbar                   bank
  readout                   bank                       readout
  readout                   readout                    {bank port}
  readout                   port                       readout
  configuration             {regfile sweep bridge}     *
  {start and coarse time}   {start_join coarse}        *
}
set class_names {}
foreach {class driver sink} $class_rules {
  if {$class ni $class_names} {
    lappend class_names $class
  }
}
lappend class_names other

# placement and macros
set macros {}
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] instances without a place, such as [join [lrange $unplaced 0 4] {, }]"
}
if {[llength $macros] == 0} {
  fail "no macros in $::env(CUT_DEF)"
}

# unit of a cell from its name
# Synthesis leaves its gates unnamed (_123_), and the timing repair names the gates of the
# cones it rebuilds remapN. Such a gate is given a unit later, from the cells its output reaches.
proc is_unnamed {name} {
  return [regexp {^(_\d+_|remap\d+)$} $name]
}
proc name_unit {name} {
  global unit_rules first_level_kinds
  set plain [string map {\\ {}} $name]
  if {![regexp {^([^./]+)[./]} $plain -> first]} {
    return [list top top {}]
  }
  if {![info exists first_level_kinds($first)]} {
    set first_level_kinds($first) {}
    foreach {pattern kind} $unit_rules {
      if {[regexp $pattern $first]} {
        set first_level_kinds($first) $kind
        break
      }
    }
  }
  set kind $first_level_kinds($first)
  if {$kind eq ""} {
    fail "no unit rule for $plain"
  }
  set queue {}
  regexp {^g_buffer\[\d+\]\.u_buffer\.g_queue\[(\d+)\]\.} $plain -> queue
  return [list $kind [regsub {^[gu]_} $first {}] $queue]
}

# cells that the repairs put into wires
proc is_through_master {master} {
  global through_masters
  set name [$master getName]
  if {![info exists through_masters($name)]} {
    set directions {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend directions [$mterm getIoType]
      }
    }
    set through_masters($name) [expr {![$master isBlock] && [lsort $directions] eq {INPUT OUTPUT}}]
  }
  return $through_masters($name)
}

# pins of every signal net
# An end is {kind unit queue tags x y driver cell}. Cells that pass a net through are left out
# of the ends and only link their two nets.
array set scan_port {}
foreach base $scan_pins {
  set scan_port($base) 1
}
set end_lists [dict create]
set through_in [dict create]
set through_out [dict create]
set unnamed_outputs [dict create]
set port_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set id [$net getId]
  set ends {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set driver [expr {[$mterm getIoType] eq "OUTPUT"}]
    if {[string first . $name] < 0 && [string first / $name] < 0 && [is_through_master $master]} {
      if {$driver} {
        dict set through_out $id $name
      } else {
        dict set through_in $name $id
      }
      continue
    }
    set pin [$mterm getName]
    if {[$master isBlock]} {
      lassign [$iterm getAvgXY] ok x y
      lassign [name_unit $name] kind unit queue
      set tags [list ${kind}_sram sram]
      if {[string match -nocase clk* $pin]} {
        lappend tags clock
      }
      lappend ends [list ${kind}_sram $unit $queue $tags $x $y $driver {}]
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tags {}
    if {[$mterm getSigType] eq "CLOCK"} {
      lappend tags clock
    }
    if {$pin in {SCD SCE} && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend tags scan
    }
    if {[is_unnamed $name]} {
      lappend ends [list {} {} {} $tags $x $y $driver $name]
      if {$driver} {
        dict lappend unnamed_outputs $name $id
      }
    } else {
      lassign [name_unit $name] kind unit queue
      lappend ends [list $kind $unit $queue [linsert $tags 0 $kind] $x $y $driver {}]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {!$ok} {
      fail "port [$bterm getName] has no place"
    }
    set base [regsub {\[\d+\]$} [$bterm getName] {}]
    set tags [list port]
    if {[info exists scan_port($base)]} {
      lappend tags scan
    }
    lappend ends [list port port:$base {} $tags $x $y [expr {[$bterm getIoType] eq "INPUT"}] {}]
    incr port_count
  }
  dict set end_lists $id $ends
}

# logical nets through buffer chains
proc logical_root {id} {
  global through_in through_out
  set steps 0
  while {[dict exists $through_out $id] && [dict exists $through_in [dict get $through_out $id]]} {
    set id [dict get $through_in [dict get $through_out $id]]
    if {[incr steps] > 10000} {
      fail "a loop of buffers through net $id"
    }
  }
  return $id
}
set logical [dict create]
set root_of [dict create]
dict for {id ends} $end_lists {
  set root [logical_root $id]
  dict set root_of $id $root
  if {[llength $ends]} {
    dict lappend logical $root {*}$ends
  }
}

# units of unnamed gates
# A gate takes the unit of the registers, macros and named cells that its output reaches
# through other unnamed gates. A cone that reaches several units of one kind gives kind[*],
# and one that reaches several kinds gives top.
proc cone {name} {
  global cone_units unnamed_outputs root_of logical
  if {[info exists cone_units($name)]} {
    return $cone_units($name)
  }
  set cone_units($name) {}
  set found [dict create]
  foreach id [dict get $unnamed_outputs $name] {
    set root [dict get $root_of $id]
    if {![dict exists $logical $root]} {
      continue
    }
    foreach end [dict get $logical $root] {
      lassign $end kind unit queue tags x y driver cell
      if {$driver || $kind eq "port"} {
        continue
      }
      if {$cell ne ""} {
        foreach item [cone $cell] {
          dict set found $item 1
        }
      } else {
        dict set found [list [regsub {_sram$} $kind {}] $unit $queue] 1
      }
    }
  }
  set cone_units($name) [dict keys $found]
  return $cone_units($name)
}
interp recursionlimit {} 100000
set unnamed_unit [dict create]
array set attributed {single 0 shared 0 top 0}
foreach name [dict keys $unnamed_outputs] {
  set items [cone $name]
  set kinds [lsort -unique [lmap item $items {lindex $item 0}]]
  set units [lsort -unique [lmap item $items {lindex $item 1}]]
  set queues [lsort -unique [lmap item $items {lindex $item 2}]]
  set queue [expr {[llength $queues] == 1 ? [lindex $queues 0] : {}}]
  if {[llength $units] == 1} {
    dict set unnamed_unit $name [list [lindex $kinds 0] [lindex $units 0] $queue]
    incr attributed(single)
  } elseif {[llength $kinds] == 1} {
    dict set unnamed_unit $name [list [lindex $kinds 0] "[lindex $kinds 0]\[*\]" $queue]
    incr attributed(shared)
  } else {
    dict set unnamed_unit $name [list top top {}]
    incr attributed(top)
  }
}

# each logical net as a driver and sinks with their bounds
set nets {}
dict for {root ends} $logical {
  set driver {}
  set sinks {}
  set xs {}
  set ys {}
  foreach end $ends {
    lassign $end kind unit queue tags x y is_driver cell
    if {$cell ne ""} {
      if {[dict exists $unnamed_unit $cell]} {
        lassign [dict get $unnamed_unit $cell] kind unit queue
      } else {
        lassign {top top {}} kind unit queue
      }
      set tags [linsert $tags 0 $kind]
      set end [list $kind $unit $queue $tags $x $y $is_driver $cell]
    }
    if {$is_driver && $driver eq {}} {
      set driver $end
    } else {
      lappend sinks $end
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    continue
  }
  if {$driver eq {}} {
    set driver [list none none {} none {*}[lrange [lindex $sinks 0] 4 5] 1 {}]
  }
  lappend nets [list $driver $sinks [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# macro rows and columns, from overlapping y and x ranges
proc groups {boxes low high} {
  set sorted [lsort -integer -index $low $boxes]
  set result {}
  set members {}
  foreach box $sorted {
    if {[llength $members] && [lindex $box $low] < $end} {
      lappend members $box
      set end [expr {max($end, [lindex $box $high])}]
    } else {
      if {[llength $members]} {
        lappend result [list $start $end $members]
      }
      set members [list $box]
      set start [lindex $box $low]
      set end [lindex $box $high]
    }
  }
  lappend result [list $start $end $members]
  return $result
}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set label [lindex [name_unit [$inst getName]] 1]
  if {[regexp {g_set\\?\[(\d+)} [$inst getName] -> set]} {
    append label " set $set"
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $label]
}
set cuts {}
set index 0
foreach group [groups $boxes 1 3] {
  lassign $group low high members
  lappend cuts [list row$index horizontal [expr {($low + $high) / 2}] [lsort -dictionary [lmap box $members {lindex $box 4}]]]
  incr index
}
set index 0
foreach group [groups $boxes 0 2] {
  lassign $group low high members
  lappend cuts [list column$index vertical [expr {($low + $high) / 2}] [lsort -dictionary [lmap box $members {lindex $box 4}]]]
  incr index
}

# signal layers and the supply shapes on them
lassign [split $signal_layers -] low_layer high_layer
set lowest [[$tech findLayer $low_layer] getRoutingLevel]
set highest [[$tech findLayer $high_layer] getRoutingLevel]
set signal_routing {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= $lowest && $level <= $highest} {
    lappend signal_routing $layer
  }
}
set supply_shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ni $signal_routing} {
        continue
      }
      lappend supply_shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

# tracks across a cut
# A supply shape takes its width and one spacing, rounded up to whole tracks, because a track
# that it covers in part can't be used either.
proc cut_tracks {direction position} {
  global core boxes signal_routing supply_shapes
  if {$direction eq "horizontal"} {
    lassign [list [$core xMin] [$core xMax] 0 2 1 3 VERTICAL] from to along_low along_high across_low across_high layer_direction
  } else {
    lassign [list [$core yMin] [$core yMax] 1 3 0 2 HORIZONTAL] from to along_low along_high across_low across_high layer_direction
  }
  set bodies {}
  foreach box $boxes {
    if {[lindex $box $across_low] < $position && [lindex $box $across_high] > $position} {
      lappend bodies [list [lindex $box $along_low] [lindex $box $along_high]]
    }
  }
  set free {}
  set start $from
  foreach body [lsort -integer -index 0 $bodies] {
    lassign $body low high
    if {$low > $start} {
      lappend free [list $start [expr {min($low, $to)}]]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $to} {
    lappend free [list $start $to]
  }
  set free_length 0
  foreach span $free {
    incr free_length [expr {[lindex $span 1] - [lindex $span 0]}]
  }

  set total 0
  set detail {}
  foreach layer $signal_routing {
    if {[$layer getDirection] ne $layer_direction} {
      continue
    }
    set name [$layer getName]
    set pitch [$layer getPitch]
    set spacing [$layer getSpacing]
    set tracks 0
    foreach span $free {
      incr tracks [expr {([lindex $span 1] - [lindex $span 0]) / $pitch}]
    }
    set blocked 0
    set straps 0
    foreach shape $supply_shapes {
      if {[lindex $shape 0] ne $name} {
        continue
      }
      set box [lrange $shape 1 4]
      if {[lindex $box $across_low] > $position || [lindex $box $across_high] < $position} {
        continue
      }
      foreach span $free {
        set width [expr {min([lindex $box $along_high], [lindex $span 1]) - max([lindex $box $along_low], [lindex $span 0])}]
        if {$width > 0} {
          incr blocked [expr {int(ceil(double($width + $spacing) / $pitch))}]
          incr straps
        }
      }
    }
    incr total [expr {$tracks - $blocked}]
    lappend detail "$name [expr {$tracks - $blocked}] ($tracks less $blocked under $straps supply shapes)"
  }
  return [list $total $free_length $detail]
}

proc matches {tags patterns} {
  foreach tag $tags {
    foreach pattern $patterns {
      if {[string match $pattern $tag]} {
        return 1
      }
    }
  }
  return 0
}
proc crossing_class {driver far} {
  global class_rules
  set driver_tags [lindex $driver 3]
  foreach {class driver_patterns sink_patterns} $class_rules {
    if {![matches $driver_tags $driver_patterns]} {
      continue
    }
    foreach sink $far {
      if {[matches [lindex $sink 3] $sink_patterns]} {
        return $class
      }
    }
  }
  return other
}

proc by_count {table} {
  return [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 -dictionary $table]]
}

# count each cut
set report [list "def $::env(CUT_DEF)" "nets [llength $nets] logical nets, $port_count port pins" \
  "unnamed gates [dict size $unnamed_unit]: $attributed(single) to one unit, $attributed(shared) to one kind, $attributed(top) to top" \
  ""]
set summary {}
foreach cut $cuts {
  lassign $cut name direction position members
  # end coordinate and the net's bounds along the cut's normal
  if {$direction eq "horizontal"} {
    lassign {5 4 5} coordinate low high
  } else {
    lassign {4 2 3} coordinate low high
  }
  set total 0
  set classes [dict create]
  foreach class $class_names {
    dict set classes $class 0
  }
  set pairs [dict create]
  set unit_pairs [dict create]
  set from_queue [dict create]
  set to_queue [dict create]
  foreach net $nets {
    lassign $net driver sinks
    if {[lindex $net $low] >= $position || [lindex $net $high] < $position} {
      continue
    }
    set driver_side [expr {[lindex $driver $coordinate] >= $position}]
    set far {}
    foreach sink $sinks {
      if {([lindex $sink $coordinate] >= $position) != $driver_side} {
        lappend far $sink
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    incr total
    dict incr classes [crossing_class $driver $far]
    lassign $driver driver_kind driver_unit driver_queue
    foreach kind [lsort -unique [lmap sink $far {lindex $sink 0}]] {
      dict incr pairs "$driver_kind -> $kind"
    }
    foreach unit [lsort -unique [lmap sink $far {lindex $sink 1}]] {
      dict incr unit_pairs "$driver_unit -> $unit"
    }
    if {$driver_queue ne ""} {
      dict incr from_queue $driver_queue
    }
    foreach queue [lsort -unique [lmap sink $far {lindex $sink 2}]] {
      if {$queue ne ""} {
        dict incr to_queue $queue
      }
    }
  }
  lassign [cut_tracks $direction $position] tracks free_length detail
  set ratio [expr {$tracks > 0 ? double($total) / $tracks : 0.0}]
  set axis [expr {$direction eq "horizontal" ? "y" : "x"}]

  lappend report "cut $name $direction at $axis [um $position] um, free length [um $free_length] um, macros [join $members {, }]"
  lappend report "$name nets $total"
  lappend report "$name tracks $tracks"
  foreach line $detail {
    lappend report "$name layer $line"
  }
  lappend report "$name nets/tracks [format %.3f $ratio]"
  foreach class $class_names {
    lappend report "$name class $class [dict get $classes $class]"
  }
  foreach {pair count} [by_count $pairs] {
    lappend report "$name pair $pair $count"
  }
  foreach queue [lsort -integer [lsort -unique [concat [dict keys $from_queue] [dict keys $to_queue]]]] {
    set out [expr {[dict exists $from_queue $queue] ? [dict get $from_queue $queue] : 0}]
    set in [expr {[dict exists $to_queue $queue] ? [dict get $to_queue $queue] : 0}]
    lappend report "$name queue $queue from $out to $in"
  }
  foreach {pair count} [by_count $unit_pairs] {
    lappend report "$name units $pair $count"
  }
  lappend report ""

  set leading {}
  foreach {class count} [by_count $classes] {
    if {$count > 0 && [llength $leading] < 3} {
      lappend leading "$class $count"
    }
  }
  lappend summary [format "cut_counts %-8s %s %9s %6d %7d %6.3f  %s" $name $axis [um $position] $total $tracks $ratio [join $leading {, }]]
}

file mkdir [file dirname $::env(CUT_REPORT)]
set channel [open $::env(CUT_REPORT) w]
puts $channel [join $report \n]
close $channel
puts [format "cut_counts %-8s %s %9s %6s %7s %6s  %s" cut at um nets tracks ratio "leading classes"]
puts [join $summary \n]
puts "cut_counts [llength $cuts] cuts of $::env(CUT_DEF) in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s, see $::env(CUT_REPORT)"
