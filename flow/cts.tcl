source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]
source [file join [file dirname [info script]] growth.tcl]
set_thread_count $thread_count
set out $::env(FLOW_DIR)

read_db $out/3_place.odb
define_corners {*}$corners
foreach corner $corners library [list $::env(FLOW_LIB_SLOW) $::env(FLOW_LIB_FAST)] {
  read_liberty -corner $corner $library
  foreach macro_library $::env(FLOW_MACRO_LIBS) {
    read_liberty -corner $corner $macro_library
  }
}
# The tree is balanced at the functional period, whose skew is signed off, and repaired at the
# flow's. The estimates at the flow's 8 ns put the branch to bank 0 of the derivative 0.05 ns
# earlier than at 10 ns, and its routed arrival came out near the latter.
set repair_period $::env(TDC_PERIOD)
set ::env(TDC_PERIOD) $tree_balance_period
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
if {[info exists ::env(FLOW_ESTIMATE_HOOK)]} {
  source $::env(FLOW_ESTIMATE_HOOK)
}
source $::env(FLOW_CELL_LIST)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $core_box core_x1 core_y1 core_x2 core_y2
set centre [list [expr {($core_x1 + $core_x2) / 2}] [expr {($core_y1 + $core_y2) / 2}]]

# macro outlines, table column and bank rows
set macro_boxes {}
set table_x1 1e9
set table_boxes {}
set bank_x1 1e9
set bank_y1 1e9
set bank_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] x1 y1 x2 y2
  lappend macro_boxes [list [expr {$x1 - $macro_clearance}] [expr {$y1 - $macro_clearance}] \
    [expr {$x2 + $macro_clearance}] [expr {$y2 + $macro_clearance}]]
  if {[$master getName] eq $table_master} {
    set table_x1 [expr {min($table_x1, $x1)}]
    lappend table_boxes [list $x1 $y1 $x2 $y2]
  } elseif {[$master getName] eq $bank_master} {
    regexp $bank_index_pattern [$inst getName] -> row
    set bank_x1 [expr {min($bank_x1, $x1)}]
    set bank_y1 [expr {min($bank_y1, $y1)}]
    if {[dict exists $bank_rows $row]} {
      lassign [dict get $bank_rows $row] low high
      dict set bank_rows $row [list [expr {min($low, $y1)}] [expr {max($high, $y2)}]]
    } else {
      dict set bank_rows $row [list $y1 $y2]
    }
  }
}
set row_count [dict size $bank_rows]
set upper_low [tcl::mathfunc::min {*}[lmap box $table_boxes { expr {[lindex $box 1] > [lindex $centre 1] ? [lindex $box 1] : 1e9} }]]
set lower_high [tcl::mathfunc::max {*}[lmap box $table_boxes { expr {[lindex $box 3] < [lindex $centre 1] ? [lindex $box 3] : -1e9} }]]
set central_low [lindex [dict get $bank_rows [expr {$row_count / 2}]] 1]
set central_high [lindex [dict get $bank_rows [expr {$row_count / 2 - 1}]] 0]

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $box
    }
  }
  return {}
}

# the nearest point to x y that lies in the core and clear of every macro
proc clear_point {x y} {
  lassign $::core_box core_x1 core_y1 core_x2 core_y2
  for {set round 0} {$round < 8} {incr round} {
    set x [expr {min(max($x, $core_x1 + 2.0), $core_x2 - 2.0)}]
    set y [expr {min(max($y, $core_y1 + 2.0), $core_y2 - 2.0)}]
    set box [inside_macro $x $y]
    if {$box eq ""} {
      return [list $x $y]
    }
    lassign $box x1 y1 x2 y2
    set moves {}
    foreach dx [list [expr {$x1 - $x}] [expr {$x2 - $x}] 0 0] dy [list 0 0 [expr {$y1 - $y}] [expr {$y2 - $y}]] {
      lappend moves [list $dx $dy [expr {abs($dx) + abs($dy)}]]
    }
    set moves [lsort -real -index 2 $moves]
    foreach move $moves {
      lassign $move dx dy
      set next_x [expr {$x + $dx}]
      set next_y [expr {$y + $dy}]
      if {$next_x > $core_x1 && $next_x < $core_x2 && $next_y > $core_y1 && $next_y < $core_y2} {
        set x $next_x
        set y $next_y
        break
      }
    }
  }
  return [list $x $y]
}

# true where a horizontal wire at y from x1 to x2 meets no macro
proc open_row {y x1 x2} {
  foreach box $::macro_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$y > $by1 && $y < $by2 && $x2 > $bx1 && $x1 < $bx2} {
      return 0
    }
  }
  return 1
}

# points at equal steps of at most spacing along a path of corners, both ends included,
# an odd or even count as parity asks (-1 for either)
proc path_points {corners spacing parity} {
  set length 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set steps [expr {max(1, int(ceil($length / $spacing)))}]
  if {$parity >= 0 && ($steps + 1) % 2 != $parity} {
    incr steps
  }
  set points {}
  for {set i 0} {$i <= $steps} {incr i} {
    set left [expr {$length * $i / $steps}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
      set part [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$left <= $part + 1e-6 || $b eq [lindex $corners end]} {
        set share [expr {$part > 0 ? min(1.0, $left / $part) : 0.0}]
        lappend points [clear_point [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
          [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
        break
      }
      set left [expr {$left - $part}]
    }
  }
  return $points
}

# a chain of clock cells from a net, one at each point; returns the last net
proc buffer_chain {net points cell prefix} {
  set master [$::db findMaster $cell]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin([$mterm getIoType]) [$mterm getName]
    }
  }
  set index 0
  foreach point $points {
    set name ${prefix}_$index
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round([lindex $point 0] * $::dbu)}] [expr {round([lindex $point 1] * $::dbu)}]
    $inst setPlacementStatus PLACED
    set next [odb::dbNet_create $::block ${name}_clock]
    $next setSigType CLOCK
    [$inst findITerm $pin(INPUT)] connect $net
    [$inst findITerm $pin(OUTPUT)] connect $next
    lappend ::designed_buffers $inst
    set net $next
    incr index
  }
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# SRAM port gates off the tree
# Every SRAM clock pin is driven by its port's clock gate. The tree builder would clock the
# gates well before the registers, on a tree of their own from the root. The gates stand
# beside their pins, so that the tree never drives a pin on the far edge of a macro over a
# long wire, and their clock inputs go back on below the branches, where they are balanced
# onto the registers like a region.
# The gates take the largest size and keep it. In the derivative one came out of the tree step
# as sdlclkp_1, and its SRAM clock pin's edge came to 151 ps at tt against 140 ps.
set sram_gates {}
set sram_clocks {}
set sram_clock_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $sram_clock_pins {
    set pin [$inst findITerm $name]
    set gate [[$pin getNet] getFirstDriverInst]
    if {$gate eq "NULL" || [$gate findITerm $clock_gate_output] eq "NULL"} {
      error "cts: [$inst getName]/$name is not driven by a clock gate"
    }
    set box [$pin getBBox]
    lassign [clear_point [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] x y
    $gate swapMaster [$db findMaster $sram_gate_cell]
    lappend sram_gates $gate
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    set iterm [$gate findITerm $clock_gate_input]
    lappend sram_clocks $iterm
    lappend sram_clock_macros [$inst getName]
    $iterm disconnect
  }
}
puts "cts [llength $sram_clocks] SRAM port gates beside their pins"

# trunk from the west pin to the centre
# The trunk leaves the pin along the west band to the nearest row that crosses the table
# column between two tables, then runs east to the centre.
set port_net [[$block findBTerm $clock_port] getNet]
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set west_x [expr {($core_x1 + $table_x1) / 2}]
set trunk_y $pin_y
for {set step 0} {$step < ($core_y2 - $core_y1) / 2} {set step [expr {$step + 2.72}]} {
  if {[open_row [expr {$pin_y + $step}] $core_x1 [lindex $centre 0]]} {
    set trunk_y [expr {$pin_y + $step}]
    break
  }
  if {[open_row [expr {$pin_y - $step}] $core_x1 [lindex $centre 0]]} {
    set trunk_y [expr {$pin_y - $step}]
    break
  }
}
set sinks [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal] || [$iterm isClocked]} { set iterm } else continue }]
set designed_buffers {}
set trunk_path [list [list [expr {$core_x1 + 4.0}] $pin_y] [list $west_x $pin_y] [list $west_x $trunk_y] \
  [list [lindex $centre 0] $trunk_y] $centre]
set trunk_points [path_points $trunk_path $trunk_spacing -1]
set centre_net [buffer_chain $port_net $trunk_points $trunk_cell clock_trunk]
puts "cts trunk [llength $designed_buffers] buffers, row at y $trunk_y"

# sinks by region
# Registers that take the interpolator buses, and the clock gates in front of them, join the
# west band's branches wherever they stand.
set capture {}
foreach pin [get_fanout -from [get_ports $capture_ports] -endpoints_only -flat] {
  dict set capture [[[sta::sta_to_db_pin $pin] getInst] getName] 1
}
proc takes_capture {inst} {
  if {[dict exists $::capture [$inst getName]]} {
    return 1
  }
  set gate_output [$inst findITerm $::clock_gate_output]
  if {$gate_output ne "NULL" && [$gate_output getNet] ne "NULL"} {
    foreach iterm [[$gate_output getNet] getITerms] {
      if {[dict exists $::capture [[$iterm getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}
# The west band is cut into west_parts branches from south to north, the table column into
# two halves, and the bank array into the central band and the bank rows.
proc west_part {y} {
  lassign $::core_box core_x1 core_y1 core_x2 core_y2
  set part [expr {int(($y - $core_y1) / ($core_y2 - $core_y1) * $::west_parts)}]
  return west_[expr {min(max($part, 0), $::west_parts - 1)}]
}

proc region_of {x y} {
  set half [expr {$y >= [lindex $::centre 1] ? "north" : "south"}]
  # In the columns arrangement the logic between the west band and the tables is cut like the
  # west band but without its lead, the strip below the south columns is a region of its own,
  # and the central band is cut into the strips above, between and below the table rows, each
  # in a west and an east half.
  if {$::arrangement eq "columns"} {
    if {$::column_bottom_region && $y < $::bank_y1 && $x >= $::core_x1 + $::west_band_width} {
      return bottom
    } elseif {$x < $::core_x1 + $::west_band_width} {
      return [west_part $y]
    } elseif {$x < $::table_x1 - $::macro_halo} {
      return [string map {west_ logic_} [west_part $y]]
    }
    set strip [expr {$y > $::upper_low ? "north" : ($y < $::lower_high ? "south" : "middle")}]
    set side [expr {$x < ($::table_x1 + $::core_x2) / 2 ? "west" : "east"}]
    return central_${strip}_$side
  }
  if {$x < $::table_x1} {
    return [west_part $y]
  } elseif {$x < $::bank_x1 - $::macro_halo} {
    return table_$half
  } elseif {$y > $::central_low + $::macro_halo && $y < $::central_high - $::macro_halo} {
    return central
  }
  set nearest {}
  set distance 1e9
  dict for {row span} $::bank_rows {
    lassign $span low high
    set gap [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $row
    }
  }
  return bank_$nearest
}

set regions {}
foreach iterm $sinks {
  lassign [inst_centre [$iterm getInst]] x y
  if {[takes_capture [$iterm getInst]]} {
    set region [west_part $y]
  } else {
    set region [region_of $x $y]
  }
  dict lappend regions $region $iterm
}

# branches from the centre
# Each region gets a chain of clock inverters from the centre to the middle of its sinks,
# even in number with the trunk's. The table column turns at the trunk's row, so its chains run
# back beside it. The first cell of each chain stands a little way along it, since nine of them
# on the centre crowded the hit buffer rows there. The west band's chains start at the pin,
# from a copy of the trunk's first inverter, and run along the band: from the centre they ran
# 2 mm out and back, and the southern one set the whole tree's latency.
set west_driver [odb::dbInst_create $block [$db findMaster $trunk_cell] clock_trunk_west]
set west_start [lindex $trunk_points 0]
$west_driver setLocation [expr {round([lindex $west_start 0] * $dbu)}] [expr {round([lindex $west_start 1] * $dbu)}]
$west_driver setPlacementStatus PLACED
set west_root [odb::dbNet_create $block clock_trunk_west_clock]
$west_root setSigType CLOCK
[$west_driver getFirstInput] connect $port_net
[$west_driver getFirstOutput] connect $west_root
lappend designed_buffers $west_driver
set taps {}
dict for {region iterms} $regions {
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set tap [list [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]]
  set root $centre_net
  set parity [expr {[llength $trunk_points] % 2}]
  if {[string match west_* $region]} {
    set path [list $west_start [list [lindex $tap 0] [lindex $west_start 1]] $tap]
    set root $west_root
    set parity 1
  } elseif {[string match table_* $region]} {
    set path [list $centre [list [lindex $centre 0] $trunk_y] [list [lindex $tap 0] $trunk_y] $tap]
  } else {
    set path [list $centre [list [lindex $centre 0] [lindex $tap 1]] $tap]
  }
  set points [path_points $path $branch_spacing $parity]
  lassign [lindex $points 0] x0 y0
  lassign [lindex $points 1] x1 y1
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set share [expr {$length > 0 ? min(0.5, $branch_start_offset / $length) : 0}]
  lset points 0 [clear_point [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
  set net [buffer_chain $root $points $branch_cell clock_$region]
  move_loads $iterms $net
  dict set taps $region $net
  puts "cts branch $region [llength $iterms] sinks, tap at [format {%.0f %.0f} {*}$tap]"
}

# two drivers at the centre
# The centre net carries the first cell of every branch, whose input pins and wires came to a
# 0.48 ns edge at the slow corner with eleven branches and 0.51 ns with twelve, against 0.5 ns. A
# copy of the trunk's last inverter takes the branches that run east, to the central band and the
# bank rows.
set centre_driver [$centre_net getFirstDriverInst]
set east_driver [odb::dbInst_create $block [$centre_driver getMaster] clock_trunk_east]
$east_driver setLocation {*}[$centre_driver getLocation]
$east_driver setPlacementStatus PLACED
set east_net [odb::dbNet_create $block clock_trunk_east_clock]
$east_net setSigType CLOCK
[$east_driver getFirstInput] connect [[$centre_driver getFirstInput] getNet]
[$east_driver getFirstOutput] connect $east_net
lappend designed_buffers $east_driver
set east_loads {}
foreach iterm [$centre_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^clock_(central|bank)_} [[$iterm getInst] getName]]} {
    lappend east_loads $iterm
  }
}
move_loads $east_loads $east_net
puts "cts centre [llength $east_loads] branches east, [expr {[llength [$centre_net getITerms]] - 1}] west"

# SRAM branches
# The SRAM port gates of each macro in a region get a cell of their own beside the last cell
# of the region's branch and driven from the same net, with a tree of their own below it.
# The west band's SRAM gates go to the table column, since only its port registers are
# early. One cell for a bank row's four gates drove 1.8 mm of wire with no tree below it,
# whose edge of 0.32 ns at the gates came out of routing 0.07 ns later than estimated.
set sram_regions {}
foreach iterm $sram_clocks macro $sram_clock_macros {
  set box [$iterm getBBox]
  set x [expr {max($table_x1, ([$box xMin] + [$box xMax]) / 2.0 / $dbu)}]
  set region [region_of $x [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  # a region without registers, such as a row of upright SRAMs, hangs on the nearest branch
  if {![dict exists $taps $region]} {
    set region [region_of $x [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu < [lindex $centre 1] ? $lower_high - 1 : $upper_low + 1}]]
  }
  dict lappend sram_regions [list $region $macro] $iterm
}
set sram_counts {}
dict for {key iterms} $sram_regions {
  set region [lindex $key 0]
  set driver [[dict get $taps $region] getFirstDriverInst]
  dict incr sram_counts $region
  set name clock_${region}_sram[dict get $sram_counts $region]
  set cell [odb::dbInst_create $block [$driver getMaster] $name]
  $cell setLocation {*}[$driver getLocation]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$cell getFirstInput] connect [[$driver getFirstInput] getNet]
  [$cell getFirstOutput] connect $net
  move_loads $iterms $net
  lappend designed_buffers $cell
  dict set taps ${region}_sram[dict get $sram_counts $region] $net
  puts "cts branch ${region}_sram[dict get $sram_counts $region] [llength $iterms] SRAM port gates of [lindex $key 1]"
}
global_connect
detailed_placement

# trees below the clock gates first, then below the taps
# The tap trees are built second so that they see the delay behind each gate and bring the
# gates in early by it. Wider clusters below the gates save a level on the 128 capture
# registers behind each thermometer gate, whose branches set the latency of the tree. Below a
# gate with only a few registers, such as a hit-buffer row's, a pair of inverters made the rows
# the latest leaves, and no cell at all made them early, so those trees take clock buffers
# alone. The tree builder resizes the cells of the first trees to any buffer or inverter
# unless the plain ones are barred while it runs.
set tree_cells [concat $clock_buffers $clock_inverters]
set tree_buffers [lsearch -all -inline -regexp $clock_buffers "_([join $tree_drives |])\$"]
set tree_choices [lsearch -all -inline -regexp $tree_cells "_([join $tree_drives |])\$"]
set gated_nets {}
set small_gated_nets {}
dict for {region net} $taps {
  if {[string match {*_sram[0-9]*} $region]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set gate_output [[$iterm getInst] findITerm $clock_gate_output]
    if {[$iterm isInputSignal] && $gate_output ne "NULL" && [$gate_output getNet] ne "NULL"} {
      set gated_net [$gate_output getNet]
      if {[llength [$gated_net getITerms]] - 1 > $gated_small_sinks} {
        lappend gated_nets [$gated_net getName]
      } else {
        lappend small_gated_nets [$gated_net getName]
      }
    }
  }
}
set barred [get_lib_cells [concat $tree_barred_cells [lmap cell $tree_cells { expr {$cell in $tree_choices ? [continue] : "*/$cell"} }]]]
set_dont_use $barred
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_choices -max_skew $tree_max_skew -max_slew $tree_max_slew \
  -sink_clustering_size $gated_cluster_size
clock_tree_synthesis -clk_nets $small_gated_nets -buf_list $tree_buffers -max_skew $tree_max_skew -max_slew $tree_max_slew
set tree_nets {}
set sram_nets {}
dict for {region net} $taps {
  if {[string match {*_sram[0-9]*} $region]} {
    lappend sram_nets [$net getName]
  } else {
    lappend tree_nets [$net getName]
  }
}
lappend tree_nets [[[$block findBTerm $test_clock_port] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_choices -max_skew $tree_max_skew -max_slew $tree_max_slew
clock_tree_synthesis -clk_nets $sram_nets -buf_list $tree_choices -max_skew $tree_max_skew -max_slew $tree_max_slew
unset_dont_use $barred
set_dont_use $dont_use_cells

# register and SRAM clock pins below a net, and the clock cells on the way
proc tree_walk {top} {
  set sinks {}
  set cells {}
  set nets [list $top]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set gate_output [$inst findITerm $::clock_gate_output]
      if {[[$inst getMaster] getName] in $::tree_cells} {
        lappend cells $inst
        lappend nets [[$inst getFirstOutput] getNet]
      } elseif {$gate_output ne "NULL"} {
        lappend nets [$gate_output getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [dict create sinks $sinks cells $cells]
}

proc output_slew {cells} {
  set slew 0.0
  foreach cell $cells {
    foreach iterm [[[$cell getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::db_to_sta_pin $iterm]
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
  }
  return $slew
}

proc pin_arrival {iterm} {
  set window [arrival_window [sta::db_to_sta_pin $iterm] [lindex $::corners 0]]
  expr {$window eq "" ? 0.0 : [tcl::mathop::+ {*}$window] / 2}
}

# mean arrival below a net; in the west band only that of the registers that take the
# interpolator buses, whose lead sets the hold buffers on those inputs
proc region_arrival {net {capture_only 0}} {
  set sinks [dict get [tree_walk $net] sinks]
  if {$capture_only} {
    set taken [lmap iterm $sinks { if {[dict exists $::capture [[$iterm getInst] getName]]} { set iterm } else continue }]
    if {[llength $taken]} {
      set sinks $taken
    }
  }
  expr {[tcl::mathop::+ {*}[lmap iterm $sinks { pin_arrival $iterm }]] / [llength $sinks]}
}

# clock timed on global routes
# The branches wind round the macros, which placement estimates leave out, so the balancing
# below times the tree on global routes.
proc routed_estimate {} {
  detailed_placement
  global_route
  estimate_parasitics -global_routing
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
routed_estimate

# edges inside the trees
# The tree builder aims its slew at the register pins alone, and a cell inside a tree can
# leave too slow an edge on its own load. Such a cell takes the next size up of its kind,
# and where even the largest is too slow, a copy beside it takes over the half of its loads
# that lies farther along the wider side of their spread.
set split 0
foreach net [dict values $taps] {
  foreach cell [dict get [tree_walk $net] cells] {
    set kind [expr {[string match *clkinv* [[$cell getMaster] getName]] ? $clock_inverters : $clock_buffers}]
    set size [lsearch $kind [[$cell getMaster] getName]]
    while {[output_slew [list $cell]] > $branch_max_slew && $size < [llength $kind] - 1} {
      $cell swapMaster [$db findMaster [lindex $kind [incr size]]]
    }
    if {[output_slew [list $cell]] <= $branch_max_slew} {
      continue
    }
    set loads {}
    foreach iterm [[[$cell getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[inst_centre [$iterm getInst]]]
      }
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set far [lrange [lsort -real -index $axis $loads] [expr {[llength $loads] / 2}] end]
    set x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far]}]
    set name [$cell getName]_split
    set copy [odb::dbInst_create $block [$cell getMaster] $name]
    lassign [clear_point $x $y] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    set half [odb::dbNet_create $block ${name}_clock]
    $half setSigType CLOCK
    [$copy getFirstInput] connect [[$cell getFirstInput] getNet]
    [$copy getFirstOutput] connect $half
    move_loads [lmap load $far { lindex $load 0 }] $half
    incr split
  }
}
if {$split} {
  puts "cts $split tree cells split"
  routed_estimate
}

# pads at the taps
# The tree builder balances each tap's tree on its own, so the branches to small regions
# end early. Clock buffers ahead of the last cell of each branch bring every region to the
# latest one, and the west band to the west lead before it.
set means {}
dict for {region net} $taps {
  dict set means $region [region_arrival $net [string match west_* $region]]
}
set target 0.0
dict for {region mean} $means {
  set lead [expr {[string match west_* $region] ? $west_lead : 0.0}]
  set target [expr {max($target, $mean + $lead)}]
}
set pad_master [$db findMaster $pad_cell]
set pad_counts {}
proc add_pads {region net aim} {
  set lead [expr {[string match west_* $region] ? $::west_lead : 0.0}]
  set mean [region_arrival $net [string match west_* $region]]
  set start $mean
  set count 0
  while {$aim - $lead - $mean > $::pad_threshold} {
    set driver [$net getFirstDriverInst]
    set input [$driver getFirstInput]
    dict incr ::pad_counts $region
    set name clock_${region}_pad[dict get $::pad_counts $region]
    set pad [odb::dbInst_create $::block $::pad_master $name]
    $pad setLocation {*}[$driver getLocation]
    $pad setPlacementStatus PLACED
    set between [odb::dbNet_create $::block ${name}_clock]
    $between setSigType CLOCK
    [$pad findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $between
    [$pad findITerm X] connect $between
    lappend ::designed_buffers $pad
    set mean [region_arrival $net [string match west_* $region]]
    incr count
  }
  puts [format "cts balance %-12s %.3f ns, %d pads, %.3f ns" $region $start $count $mean]
}

# sizes of the last cells of each branch
# The pads come in steps of about a third of a nanosecond. The sizes of the branch's last
# inverter and of its pads close the rest of the gap, as far as their edges stay within
# the slew limit.
proc closest_size {cells choices measure aim} {
  set best [lindex $choices 0]
  set best_gap 1e9
  foreach choice $choices {
    foreach cell $cells master $choice {
      $cell swapMaster [$::db findMaster $master]
    }
    set gap [expr {abs([{*}$measure] - $aim)}]
    if {$gap < $best_gap && [output_slew $cells] <= $::branch_max_slew} {
      set best_gap $gap
      set best $choice
    }
  }
  foreach cell $cells master $best {
    $cell swapMaster [$::db findMaster $master]
  }
  return $best
}

proc size_branch {region net aim} {
  set driver [$net getFirstDriverInst]
  set pads {}
  set feeder [[[$driver getFirstInput] getNet] getFirstDriverInst]
  while {[string match clock_${region}_pad* [$feeder getName]]} {
    lappend pads $feeder
    set feeder [[[$feeder getFirstInput] getNet] getFirstDriverInst]
  }
  set choices {}
  foreach master $::tap_driver_cells {
    if {[llength $pads]} {
      foreach pad [lreverse $::clock_buffers] {
        lappend choices [list $master {*}[lrepeat [llength $pads] $pad]]
      }
    } else {
      lappend choices [list $master]
    }
  }
  set lead [expr {[string match west_* $region] ? $::west_lead : 0.0}]
  set capture_only [string match west_* $region]
  set best [closest_size [list $driver {*}$pads] $choices [list region_arrival $net $capture_only] [expr {$aim - $lead}]]
  set mean [region_arrival $net $capture_only]
  puts [format "cts balance %-12s %.3f ns by %s" $region $mean [lsort -unique $best]]
  return [expr {$mean + $lead}]
}

# Pads and sizes aim every branch at the latest one. A branch that the sizes cannot bring
# down to the aim stays late, so the others are aimed at it in a second round by their
# sizes alone. In release 1.5 bank 3 ended 0.07 ns past the aim and the west band up to
# 0.12 ns short of it. Pads added in the second round overshot its aim by up to 0.11 ns
# and set a new latest branch.
set aim $target
for {set round 1} {$round <= $balance_rounds} {incr round} {
  if {$round == 1} {
    dict for {region net} $taps {
      add_pads $region $net $aim
    }
  }
  routed_estimate
  set reached 0.0
  set weighted 0.0
  set counted 0
  dict for {region net} $taps {
    if {[string match west_* $region]} {
      continue
    }
    set mean [size_branch $region $net $aim]
    set reached [expr {max($reached, $mean)}]
    set count [llength [dict get [tree_walk $net] sinks]]
    set weighted [expr {$weighted + $mean * $count}]
    incr counted $count
  }
  # The west band leads the mean of the other branches, which ends below the aim.
  dict for {region net} $taps {
    if {[string match west_* $region]} {
      size_branch $region $net [expr {$weighted / $counted}]
    }
  }
  puts [format "cts balance round %d aim %.3f ns, latest %.3f ns, others' mean %.3f ns" $round $aim $reached [expr {$weighted / $counted}]]
  if {$reached - $aim <= $balance_tolerance} {
    break
  }
  set aim $reached
}
detailed_placement

foreach inst $designed_buffers {
  set_dont_touch [get_cells [$inst getName]]
}

# SRAM port gates back at size
# The tree builder moves the gates' clock pins, so they can be held only once the trees are
# built. A gate that it resized takes the largest size again before the repairs.
set resized 0
foreach gate $sram_gates {
  if {[[$gate getMaster] getName] ne $sram_gate_cell} {
    $gate swapMaster [$db findMaster $sram_gate_cell]
    incr resized
  }
}
if {$resized} {
  detailed_placement
}
foreach gate $sram_gates {
  $gate setDoNotTouch 1
}
puts "cts $resized SRAM port gates back at size"

# port budgets against the built tree
# The budgets count from the register nearest the mean clock arrival, so the wires are
# estimated before the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
set ::env(TDC_PERIOD) $repair_period
read_sdc $::env(FLOW_SDC)

# slew and load
# The functional constraints hold the scan controls constant, and a constant net is left
# unrepaired, while sign-off judges slew on it too. The case analysis is lifted for the
# design repair and then put back.
foreach {port value} $functional_case {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $repair_slew_margin
foreach {port value} $functional_case {
  set_case_analysis $value [get_ports $port]
}
detailed_placement
estimate_parasitics -placement

# setup at both corners, then hold with plain buffers
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
set barred [get_lib_cells $hold_barred_cells]
set_dont_use $barred
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
set hold_index 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [[$inst getMaster] getName] in $hold_cells} {
    $inst rename $hold_prefix[incr hold_index]
  }
}
unset_dont_use $barred
set_dont_use $dont_use_cells
detailed_placement
check_placement
estimate_parasitics -placement

set figures [concat [area_figures] [timing_figures] [clock_figures cts]]
write_figures 4_cts $figures

# branch estimates
# Each branch's mean and latest late arrival at the slow corner on global routes, at the
# period that the tree was balanced at, against which the routed layout is checked.
set ::env(TDC_PERIOD) $tree_balance_period
read_sdc $::env(FLOW_SDC)
routed_estimate
set record [open $out/4_cts.branches w]
dict for {region net} $taps {
  set times [lmap iterm [dict get [tree_walk $net] sinks] { lindex [arrival_window [sta::db_to_sta_pin $iterm] [lindex $corners 0]] 1 }]
  set line [format "%s %s %d %.4f %.4f" $region [$net getName] [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  puts $record $line
  puts "cts branch estimate $line"
}
close $record
write_db $out/4_cts.odb
write_def $out/4_cts.def
