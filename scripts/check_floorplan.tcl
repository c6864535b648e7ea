source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow macro_area.tcl]

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_SC_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# A miss that the pending list names as check_floorplan_NAME is shown as open and does
# not fail the check, and a listed name that passes does.
set listed {}
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
  set pending_file [open $::env(CHECK_PENDING)]
  foreach line [split [read $pending_file] \n] {
    if {[regexp {^check_floorplan_(\S+)} [string trim $line] -> name]} {
      lappend listed $name
    }
  }
  close $pending_file
}

set passed 0
set failed 0
set open 0
proc check {name ok detail} {
  global passed failed open listed
  if {$ok && $name in $listed} {
    incr failed
    puts "check_floorplan FAIL $name: passes but the pending list names it: $detail"
  } elseif {$ok} {
    incr passed
    puts "check_floorplan PASS $name: $detail"
  } elseif {$name in $listed} {
    incr open
    puts "check_floorplan OPEN $name: $detail"
  } else {
    incr failed
    puts "check_floorplan FAIL $name: $detail"
  }
}

proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ": [join [lrange $items 0 4] {, }]"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set record [dict create]
set record_file [open $::env(CHECK_RECORD)]
foreach line [split [read $record_file] \n] {
  if {[string trim $line] ne ""} {
    dict set record [lindex $line 0] [lrange $line 1 end]
  }
}
close $record_file
foreach key {core_um arrangement_um outline_bound utilization_synthesized} {
  if {![dict exists $record $key]} {
    error "the floorplan record $::env(CHECK_RECORD) has no $key"
  }
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dy]) / [$die dx]}]
check aspect_ratio [expr {abs($ratio - $aspect_ratio) <= 0.02}] \
  "die [format %.1f [um [$die dx]]] x [format %.1f [um [$die dy]]] um, height over width [format %.3f $ratio] against $aspect_ratio"

# utilization, cells with taps over the core outside the macros and their halos
set macros {}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
check placed [expr {$unplaced == 0}] "$unplaced instances without a place"
set halo [expr {round($macro_halo * $dbu)}]
set blocked [macro_blocked_area $block $macro_halo]
set free [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
set utilization [expr {$cell_area / $free}]
check utilization_placed [expr {$utilization <= $place_utilization_max}] \
  "[format %.1f [expr {100 * $utilization}]]% of [format %.3f [expr {$free / 1e6}]] mm2, at most [format %.0f [expr {100 * $place_utilization_max}]]%"

# The target holds whatever sets the core, the cells or the macro arrangement.
set synthesized [dict get $record utilization_synthesized]
check utilization_floorplan [expr {abs($synthesized - $utilization_target) <= $utilization_tolerance}] \
  "synthesized cells fill [format %.1f [expr {100 * $synthesized}]]% against [format %.0f [expr {100 * $utilization_target}]]% +-[format %.0f [expr {100 * $utilization_tolerance}]], the core set by [dict get $record outline_bound]"

# macros
set stop_count 0
set hit_bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^ip_stop_hit\[(\d+)\]$} [$bterm getName]]} {
    incr stop_count
  }
}
set tables {}
set banks {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq $table_master && [regexp $table_index_pattern [$inst getName] -> index]} {
    lappend tables [list $index $inst]
  } elseif {$master eq $bank_master && [regexp $bank_index_pattern [$inst getName] -> index] \
      && [regexp $set_index_pattern [$inst getName] -> set]} {
    lappend banks [list $index $set $inst]
  }
}
check macro_count [expr {[llength $tables] == $stop_count / 2 + 1 && [llength $banks] == 8 && [llength $macros] == [llength $tables] + 8}] \
  "[llength $tables] tables and [llength $banks] bank macros of [llength $macros] for $stop_count stops"

set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set allowed [lmap orientation $macro_orientations {dict get {N R0 FN MY FS MX S R180 R90 R90 R270 R270 MXR90 MXR90 MYR90 MYR90} $orientation}]
set bad_orientation {}
set off_grid {}
set outside {}
set no_halo {}
set off_tile {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni $allowed} {
    lappend bad_orientation "$name [$inst getOrient]"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend off_grid $name
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  set inst_halo [$inst getHalo]
  if {$inst_halo eq "NULL" || min([$inst_halo xMin], [$inst_halo yMin], [$inst_halo xMax], [$inst_halo yMax]) < $halo} {
    lappend no_halo $name
  }
  # the tile rule holds for long edges that run east-west
  set offset [expr {fmod([um [$box yMax]], $sram_top_pitch)}]
  if {[$inst getOrient] in {R0 MY MX R180} && abs($offset - $sram_top_offset) > $sram_top_tolerance + 1e-6} {
    lappend off_tile "$name [format %.2f $offset]"
  }
}
check macro_orientation [expr {[llength $bad_orientation] == 0}] \
  "[llength $bad_orientation] macros in other orientations than $macro_orientations[examples $bad_orientation]"
check macro_grid [expr {[llength $off_grid] == 0 && [llength $outside] == 0}] \
  "[llength $off_grid] macros off the placement grid[examples $off_grid], [llength $outside] outside the core[examples $outside]"
check macro_halo [expr {[llength $no_halo] == 0}] "[llength $no_halo] macros with a halo under $macro_halo um[examples $no_halo]"
check sram_top_edge [expr {[llength $off_tile] == 0}] \
  "[llength $off_tile] top edges further than $sram_top_tolerance um from $sram_top_offset um above a multiple of $sram_top_pitch um[examples $off_tile]"

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo \
        && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
check keepout [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $macro_halo um of a macro[examples $intruders]"

# macro arrangement
set arrangement_misses {}
foreach entry $banks {
  lassign $entry index set inst
  dict set bank_box $index $set [$inst getBBox]
}
if {$::arrangement eq "columns"} {
  # Banks 0 and 1 stand north and banks 2 and 3 south of the central band, each bank's set 0
  # beside and west of its set 1, and every table stands in the band.
  for {set index 0} {$index < 4} {incr index} {
    if {![dict exists $bank_box $index 0] || ![dict exists $bank_box $index 1]} {
      lappend arrangement_misses "bank $index lacks a set"
      continue
    }
    set west [dict get $bank_box $index 0]
    set east [dict get $bank_box $index 1]
    if {[$west yMin] != [$east yMin] || [$west xMax] >= [$east xMin]} {
      lappend arrangement_misses "bank $index does not stand with set 0 west of set 1"
    }
  }
  if {[llength $arrangement_misses] == 0} {
    set north_low [tcl::mathfunc::min {*}[lmap index {0 1} {[dict get $bank_box $index 0] yMin}]]
    set south_high [tcl::mathfunc::max {*}[lmap index {2 3} {[dict get $bank_box $index 0] yMax}]]
    if {$north_low <= $south_high} {
      lappend arrangement_misses "banks 0 and 1 are not north of banks 2 and 3"
    }
    foreach entry $tables {
      set box [[lindex $entry 1] getBBox]
      if {[$box yMin] <= $south_high || [$box yMax] >= $north_low} {
        lappend arrangement_misses "table [lindex $entry 0] is not in the central band"
      }
    }
  }
  set arrangement_rule "banks 0 and 1 north and 2 and 3 south of the central band, set 0 west of set 1, tables in the band"
} else {
  # Bank rows 0 to 3 run north to south with set 0 west of set 1, and every table stands west
  # of the banks in a bank row or in the central band between rows 1 and 2.
  set bank_west [tcl::mathfunc::min {*}[lmap entry $banks {[[lindex $entry 2] getBBox] xMin}]]
  for {set index 0} {$index < 4} {incr index} {
    if {![dict exists $bank_box $index 0] || ![dict exists $bank_box $index 1]} {
      lappend arrangement_misses "bank $index lacks a set"
      continue
    }
    set west [dict get $bank_box $index 0]
    set east [dict get $bank_box $index 1]
    if {[$west yMin] != [$east yMin] || [$west xMax] >= [$east xMin]} {
      lappend arrangement_misses "bank $index is not one row with set 0 west of set 1"
    }
    if {$index > 0 && [$west yMax] >= [[dict get $bank_box [expr {$index - 1}] 0] yMin]} {
      lappend arrangement_misses "bank $index is not south of bank [expr {$index - 1}]"
    }
  }
  if {[dict exists $bank_box 1 0] && [dict exists $bank_box 2 0]} {
    set central_low [[dict get $bank_box 2 0] yMax]
    set central_high [[dict get $bank_box 1 0] yMin]
    foreach entry $tables {
      set box [[lindex $entry 1] getBBox]
      set in_row 0
      foreach index {0 1 2 3} {
        set row [dict get $bank_box $index 0]
        if {[$box yMin] >= [$row yMin] && [$box yMax] <= [$row yMax] && [$box xMax] < $bank_west} {
          set in_row 1
        }
      }
      set in_band [expr {[$box yMin] > $central_low && [$box yMax] < $central_high}]
      if {!$in_row && !$in_band} {
        lappend arrangement_misses "table [lindex $entry 0] neither west of the banks in a row nor in the central band"
      }
    }
  }
  set arrangement_rule "bank 0 to 3 north to south, set 0 west of set 1, tables west of the banks in their rows or in the central band"
}
check macro_arrangement [expr {[llength $arrangement_misses] == 0}] "$arrangement_rule[examples $arrangement_misses]"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
check channel_mouths [expr {$soft > 0}] "$soft soft placement blockages"

# interpolator pin bands
proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getRoutingLevel]]
}
proc pin_side {box} {
  global die
  lassign $box x1 y1 x2 y2
  if {$x1 <= [$die xMin]} {
    return west
  } elseif {$x2 >= [$die xMax]} {
    return east
  } elseif {$y1 <= [$die yMin]} {
    return south
  } elseif {$y2 >= [$die yMax]} {
    return north
  }
  return inside
}

set stops {}
for {set stop [expr {$stop_count - 1}]} {$stop >= 0} {incr stop -1} {
  lappend stops $stop
}
set channels [linsert $stops [expr {$stop_count - $stop_count / 2}] start]
set misplaced {}
set bands {}
foreach channel $channels {
  if {$channel eq "start"} {
    set names [list ip_start_hit]
    for {set bit 0} {$bit < 128} {incr bit} {
      lappend names "ip_start_therm\[$bit\]"
    }
  } else {
    set names [list "ip_stop_hit\[$channel\]"]
    for {set bit 0} {$bit < 128} {incr bit} {
      lappend names "ip_stop_therm\[[expr {128 * $channel + $bit}]\]"
    }
  }
  set low inf
  set high -inf
  foreach name $names {
    set box [pin_box $name]
    if {$box eq {} || [pin_side $box] ne "west"} {
      lappend misplaced $name
      continue
    }
    set low [expr {min($low, [lindex $box 1])}]
    set high [expr {max($high, [lindex $box 3])}]
  }
  lappend bands $channel $low $high
}
set order {}
foreach {channel low high} [lrange $bands 0 end-3] {next next_low next_high} [lrange $bands 3 end] {
  if {$low <= $next_high} {
    lappend order "$channel and $next overlap or are out of order"
  }
}
check interpolator_bands [expr {[llength $misplaced] == 0 && [llength $order] == 0}] \
  "west edge north to south [join $channels { }], [llength $misplaced] pins elsewhere[examples $misplaced], [llength $order] bands out of order[examples $order]"

# table order
set column {}
foreach entry $tables {
  lassign $entry index inst
  if {$index == [llength $tables] - 1} {
    set served [list start]
    if {$stop_count % 2} {
      lappend served [expr {$stop_count - 1}]
    }
  } else {
    set served [list [expr {2 * $index}] [expr {2 * $index + 1}]]
  }
  set centroid 0.0
  foreach channel $served {
    set position [lsearch -exact $channels $channel]
    lassign [lrange $bands [expr {3 * $position + 1}] [expr {3 * $position + 2}]] low high
    if {$low > $high} {
      set centroid {}
      break
    }
    set centroid [expr {$centroid + ($low + $high) / 2.0 / [llength $served]}]
  }
  if {$centroid ne {}} {
    set box [$inst getBBox]
    lappend column [list $index $centroid [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set misordered {}
if {[llength $column] < [llength $tables]} {
  lappend misordered "[expr {[llength $tables] - [llength $column]}] tables without their channels' pins"
}
foreach first $column {
  foreach second $column {
    if {[lindex $first 1] > [lindex $second 1] && [lindex $first 2] < [lindex $second 2]} {
      lappend misordered "table [lindex $first 0] south of table [lindex $second 0]"
    }
  }
}
check table_order [expr {[llength $misordered] == 0}] \
  "tables north to south in the order of their channels' bands[examples $misordered]"

set start_low [lindex $bands [expr {3 * [lsearch -exact $channels start] + 1}]]
set start_high [lindex $bands [expr {3 * [lsearch -exact $channels start] + 2}]]
set clock [pin_box tdc_clk]
set clock_ok [expr {$clock ne {} && [pin_side $clock] eq "west"}]
if {$clock_ok} {
  set margin [expr {5 * $dbu}]
  set clock_ok [expr {[lindex $clock 1] >= $start_low - $margin && [lindex $clock 3] <= $start_high + $margin}]
}
check clock_pin $clock_ok "tdc_clk on the west edge beside the start band"

# pin sides and layers
set sides {}
foreach base $readout_pins {
  dict set sides $base east
}
foreach base [concat $apb_pins $scan_pins] {
  dict set sides $base south
}
set wrong {}
set layers {}
lassign [split $signal_layers -] low_layer high_layer
set lowest [[$tech findLayer $low_layer] getRoutingLevel]
set highest [[$tech findLayer $high_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  if {$box eq {}} {
    lappend wrong "$name unplaced"
    continue
  }
  if {[lindex $box 4] < $lowest || [lindex $box 4] > $highest} {
    lappend layers $name
  }
  set base [regsub {\[\d+\]$} $name {}]
  set side [pin_side $box]
  if {[dict exists $sides $base] && $side ne [dict get $sides $base]} {
    lappend wrong "$name $side"
  } elseif {![string match ip_* $name] && $name ne "tdc_clk" && $side eq "west"} {
    lappend wrong "$name west"
  }
  if {$base in $readout_pins} {
    set centre [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
    if {abs($centre - ([$die yMin] + [$die yMax]) / 2.0) > [$die dy] / 4.0} {
      lappend wrong "$name away from the middle"
    }
  }
}
check pin_sides [expr {[llength $wrong] == 0}] \
  "readout east at the middle, APB and scan south, only interpolators and tdc_clk west, [llength $wrong] pins elsewhere[examples $wrong]"
check routing_layers [expr {$low_layer eq "met1" && $high_layer eq "met4" && [llength $layers] == 0 \
    && [[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel] <= $highest}] \
  "signals on $signal_layers, clocks on $clock_layers, [llength $layers] pins on other layers[examples $layers]"

# scan chains from each scan_in through buffers, lockup latches and the scan_en gate at the output
proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}
proc passes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr inputs
    }
  }
  set pin [[$iterm getMTerm] getName]
  set latch_data [expr {[string match *__dlx* [$master getName]] && $pin eq "D"}]
  set output_gate [expr {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"}]
  return [expr {$inputs == 1 || $latch_data || $output_gate}]
}
proc chain_step {net} {
  set found {}
  set reaches_port {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      lappend reaches_port [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $inst
        }
      } elseif {[passes $iterm]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [list $found $reaches_port]
}

set scan_flops 0
set spare_registers {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && [regexp {__s?e?df} [[$inst getMaster] getName]]} {
    lappend spare_registers $inst
  } elseif {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set lengths {}
set broken {}
set seen [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while 1 {
    lassign [chain_step $net] found ports
    if {[llength $found] == 0} {
      if {$length > 0 && "scan_out\[$chain\]" ni $ports} {
        lappend broken "chain $chain ends at flop $length short of scan_out\[$chain\]"
      }
      break
    }
    if {[llength $found] > 1} {
      lappend broken "chain $chain forks after flop $length"
      break
    }
    set flop [lindex $found 0]
    if {[dict exists $seen [$flop getName]]} {
      lappend broken "chain $chain meets [$flop getName] again"
      break
    }
    dict set seen [$flop getName] 1
    incr length
    set next {}
    foreach out [$flop getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lassign [chain_step [$out getNet]] found ports
        if {[llength $found] || "scan_out\[$chain\]" in $ports} {
          lappend next [$out getNet]
        }
      }
    }
    if {[llength $next] != 1} {
      if {[llength $next] == 0} {
        lappend broken "chain $chain ends at flop $length short of scan_out\[$chain\]"
      } else {
        lappend broken "chain $chain forks after flop $length"
      }
      break
    }
    set net [lindex $next 0]
  }
  lappend lengths $length
}
set stitched [llength [lsearch -all -not -exact $lengths 0]]
if {$stitched == 0 && [llength $broken] == 0} {
  check scan_chains [expr {![file exists [file join [file dirname [info script]] .. flow scan_stitch.tcl]]}] \
    "not stitched, $scan_flops scan flops; the flow stitches only where flow/scan_stitch.tcl exists"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$longest ? ($longest - $shortest) / double($longest) : 1.0}]
  # spare registers are scan cells inserted after stitching with their scan enable tied, and
  # none may sit on a chain of the base
  set spares_on_chains {}
  foreach inst $spare_registers {
    if {[dict exists $seen [$inst getName]]} {
      lappend spares_on_chains [$inst getName]
    }
  }
  check scan_chains [expr {$stitched == $scan_chain_count && [llength $broken] == 0 \
      && [dict size $seen] == $scan_flops && $spread <= $scan_balance && [llength $spares_on_chains] == 0}] \
    "$stitched of $scan_chain_count chains, $shortest to $longest flops, [dict size $seen] of $scan_flops scan flops, spread [format %.1f [expr {100 * $spread}]]% against [format %.0f [expr {100 * $scan_balance}]]%, [llength $spare_registers] spare registers off the chains, [llength $spares_on_chains] on them[examples [concat $broken $spares_on_chains]]"
}

puts "check_floorplan: $passed passed, $failed failed, $open open"
if {$failed} {
  exit 1
}
