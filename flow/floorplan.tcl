source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set out $::env(FLOW_DIR)

# libraries and netlist
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_SC_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(FLOW_LIB_SLOW)
foreach lib $::env(FLOW_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_sdc $::env(FLOW_SDC)
set dont_use {}
set list_file [open $::env(FLOW_DONT_USE)]
foreach line [split [read $list_file] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line ne ""} {
    lappend dont_use {*}$line
  }
}
close $list_file
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value pitch {mode nearest}} {
  set steps [expr {$value / $pitch}]
  switch $mode {
    up      { set steps [expr {ceil($steps - 1e-6)}] }
    down    { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {round($steps * $pitch * 1000) / 1000.0}]
}

# macros by master and name
set tables {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $table_master} {
    if {![regexp $table_index_pattern $name -> index]} {
      error "table macro $name does not match table_index_pattern"
    }
    lappend tables [list $index $inst]
  } elseif {$master eq $bank_master} {
    if {![regexp $bank_index_pattern $name -> index] || ![regexp $set_index_pattern $name -> set]} {
      error "bank macro $name does not match bank_index_pattern and set_index_pattern"
    }
    lappend banks [list $index $set $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name of $master has no place in the floorplan"
  }
}
set stop_count [llength [get_ports {ip_stop_hit[*]}]]
set table_count [expr {$stop_count / 2 + 1}]
if {[llength $tables] != $table_count || [llength $banks] != 8} {
  error "expected $table_count tables and 8 bank macros for $stop_count stops, found [llength $tables] and [llength $banks]"
}

# connected macro pins on each edge, the most of any instance, edges from the LEF
proc edge_pins {instances orientation} {
  set most [dict create N 0 S 0 E 0 W 0]
  foreach inst $instances {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set count [dict create N 0 S 0 E 0 W 0]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [[lindex [$mterm getMPins] 0] getBBox]
      if {[$box yMax] >= $height} {
        set edge N
      } elseif {[$box yMin] <= 0} {
        set edge S
      } elseif {[$box xMin] <= 0} {
        set edge W
      } else {
        set edge E
      }
      dict incr count [string map [dict get {N {} FN {E W W E} FS {N S S N} S {N S S N E W W E}} $orientation] $edge]
    }
    foreach edge {N S E W} {
      dict set most $edge [expr {max([dict get $most $edge], [dict get $count $edge])}]
    }
  }
  return $most
}

set table_lef [[ord::get_db] findMaster $table_master]
set bank_lef [[ord::get_db] findMaster $bank_master]
set table_width [expr {[$table_lef getWidth] / double($dbu)}]
set table_height [expr {[$table_lef getHeight] / double($dbu)}]
set bank_width [expr {[$bank_lef getWidth] / double($dbu)}]
set bank_height [expr {[$bank_lef getHeight] / double($dbu)}]
set table_pins [edge_pins [lmap entry $tables {lindex $entry 1}] $table_orientation]
foreach bank_set {0 1} {
  set set_macros {}
  foreach entry $banks {
    if {[lindex $entry 1] == $bank_set} {
      lappend set_macros [lindex $entry 2]
    }
  }
  set bank${bank_set}_pins [edge_pins $set_macros [lindex $bank_orientation $bank_set]]
}

# channel widths from the pins and wires that cross them
set horizontal_capacity 0.0
foreach pitch $horizontal_track_pitches {
  set horizontal_capacity [expr {$horizontal_capacity + $track_usage / $pitch}]
}
set vertical_capacity 0.0
foreach pitch $vertical_track_pitches {
  set vertical_capacity [expr {$vertical_capacity + $track_usage / $pitch}]
}

# A channel's rows hold the logic at its pins and must be long enough for a tap, so a
# channel to the core edge with no pins puts the macro flush with the edge. Through wires
# may also use the halos, since these keep out cells only.
proc channel_width {pins wires capacity sides} {
  global macro_halo min_row_length
  if {$pins == 0 && $wires == 0 && $sides == 1} {
    return 0.0
  }
  set rows [expr {$pins / $capacity}]
  if {$rows < $min_row_length} {
    set rows $min_row_length
  }
  set width [expr {$sides * $macro_halo + $rows}]
  return [expr {max($width, ($pins + $wires) / $capacity)}]
}

set table_pair_gap [channel_width [expr {[dict get $table_pins S] + [dict get $table_pins N]}] 0 $horizontal_capacity 2]
set table_top_gap [channel_width [dict get $table_pins N] 0 $horizontal_capacity 1]
set table_bottom_gap [channel_width [dict get $table_pins S] 0 $horizontal_capacity 1]
set table_bank_gap [channel_width [expr {[dict get $table_pins E] + [dict get $bank0_pins W]}] $table_bank_wires $vertical_capacity 2]
set set_gap [channel_width [expr {[dict get $bank0_pins E] + [dict get $bank1_pins W]}] $set_gap_wires $vertical_capacity 2]
set east_gap [channel_width [dict get $bank1_pins E] 0 $vertical_capacity 1]
set row_north_pins [expr {[dict get $bank0_pins N] + [dict get $bank1_pins N]}]
set row_south_pins [expr {[dict get $bank0_pins S] + [dict get $bank1_pins S]}]
set bank_top_gap [channel_width $row_north_pins 0 $horizontal_capacity 1]
set bank_row_gap [channel_width [expr {$row_north_pins + $row_south_pins}] 0 $horizontal_capacity 2]
set bank_bottom_gap [channel_width $row_south_pins 0 $horizontal_capacity 1]

# smallest core that holds the arrangement
set arrangement_width [expr {$west_band_width + $table_width + $table_bank_gap + 2 * $bank_width + $set_gap + $east_gap}]
set column_height [expr {$table_count * $table_height + ($table_count - 1) * $table_pair_gap + $table_top_gap + $table_bottom_gap}]
set array_height [expr {4 * $bank_height + 3 * $bank_row_gap + $bank_top_gap + $bank_bottom_gap}]
set arrangement_height [expr {max($column_height, $array_height)}]

# core from the synthesized cell area
set synthesized_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set synthesized_area [expr {$synthesized_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set tap_lef [[ord::get_db] findMaster $tap_master]
set tap_share [expr {[$tap_lef getWidth] / double($dbu) / (2 * $tap_distance)}]
set blocked_area [expr {$table_count * ($table_width + 2 * $macro_halo) * ($table_height + 2 * $macro_halo) \
  + 8 * ($bank_width + 2 * $macro_halo) * ($bank_height + 2 * $macro_halo)}]
set needed_free_area [expr {$synthesized_area / ($utilization_target - $tap_share)}]
set utilization_width [expr {sqrt(($needed_free_area + $blocked_area) / $aspect_ratio)}]

set core_width [expr {max($utilization_width, $arrangement_width, $arrangement_height / $aspect_ratio)}]
if {$utilization_width >= $core_width} {
  set outline_bound utilization
} else {
  set outline_bound arrangement
}
set core_x [snap $core_margin $site_width up]
set core_y [snap $core_margin $row_height up]
set core_width [snap $core_width $site_width up]
set core_height [snap [expr {$core_width * $aspect_ratio}] $row_height up]
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top] -site $site_name
source $::env(FLOW_PLATFORM)/make_tracks.tcl

# scan flops
if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
}

# The SRAM top edge sits just above a 6.9 um global-routing tile boundary: edges further
# into the tile left its channel short of tracks. Rows fix the y grid, so each SRAM moves
# by whole rows toward the middle of the core, where the spare height lies, and never
# into the channel at the core edge.
proc sram_y {nominal height} {
  global core_y core_top row_height sram_top_pitch sram_top_offset sram_top_tolerance
  set base [expr {$core_y + [snap [expr {$nominal - $core_y}] $row_height]}]
  set direction [expr {$base + $height / 2 < ($core_y + $core_top) / 2 ? 1 : -1}]
  for {set step 0} {$step <= 40} {incr step} {
    set y [expr {$base + $direction * $step * $row_height}]
    set offset [expr {fmod($y + $height, $sram_top_pitch)}]
    if {abs($offset - $sram_top_offset) <= $sram_top_tolerance} {
      return $y
    }
  }
  return $base
}

proc place_sram {inst x y orientation} {
  global dbu macro_halo
  set odb_orientation [dict get {N R0 FN MY FS MX S R180} $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $odb_orientation -exact
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# interpolator bands from stop N-1 in the north to stop 0, start in the middle
set stops {}
for {set stop [expr {$stop_count - 1}]} {$stop >= 0} {incr stop -1} {
  lappend stops $stop
}
set channels [linsert $stops [expr {$stop_count - $stop_count / 2}] start]
set band_top [expr {$die_height - $pin_corner_keepout}]
set band_height [expr {($die_height - 2 * $pin_corner_keepout) / [llength $channels]}]
proc band_centre {channel} {
  global channels band_top band_height
  return [expr {$band_top - ([lsearch -exact $channels $channel] + 0.5) * $band_height}]
}

# table column, each table beside the bands of its channels
set column {}
foreach entry $tables {
  lassign $entry index inst
  if {$index == $table_count - 1} {
    set served [list start]
    if {$stop_count % 2} {
      lappend served [expr {$stop_count - 1}]
    }
  } else {
    set served [list [expr {2 * $index}] [expr {2 * $index + 1}]]
  }
  set centre 0.0
  foreach channel $served {
    set centre [expr {$centre + [band_centre $channel] / [llength $served]}]
  }
  lappend column [list $centre $index $inst]
}
set column [lsort -real -decreasing -index 0 $column]
set spare [expr {($core_height - $column_height) / $table_count}]
set table_x [expr {$core_x + [snap $west_band_width $site_width up]}]
set top [expr {$core_top - $table_top_gap - $spare / 2}]
set table_boxes {}
foreach entry $column {
  set inst [lindex $entry 2]
  set y [sram_y [expr {$top - $table_height}] $table_height]
  place_sram $inst $table_x $y $table_orientation
  lappend table_boxes [list $table_x $y [expr {$table_x + $table_width}] [expr {$y + $table_height}]]
  set top [expr {$top - $table_height - $table_pair_gap - $spare}]
}

# bank array, bank 0 north to bank 3 south, set 0 west and set 1 east
set set1_x [expr {$core_x + [snap [expr {$core_width - $east_gap - $bank_width}] $site_width down]}]
set set0_x [expr {$core_x + [snap [expr {$set1_x - $core_x - $set_gap - $bank_width}] $site_width down]}]
set row_y [list \
  [expr {$core_top - $bank_top_gap - $bank_height}] \
  [expr {$core_top - $bank_top_gap - 2 * $bank_height - $bank_row_gap}] \
  [expr {$core_y + $bank_bottom_gap + $bank_height + $bank_row_gap}] \
  [expr {$core_y + $bank_bottom_gap}]]
set bank_rows {}
foreach nominal $row_y {
  lappend bank_rows [sram_y $nominal $bank_height]
}
foreach entry $banks {
  lassign $entry index set inst
  set x [expr {$set ? $set1_x : $set0_x}]
  place_sram $inst $x [lindex $bank_rows $index] [lindex $bank_orientation $set]
}
set central_bottom [expr {[lindex $bank_rows 2] + $bank_height}]
set central_top [lindex $bank_rows 1]

# rows, taps and ties
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_length
foreach port {HI LO} {
  repair_tie_fanout -separation $tie_separation */$tie_master/$port
}

# soft blockages at the channel mouths
proc mouth {x1 y1 x2 y2} {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
set depth $channel_mouth_depth
set table_right [expr {$table_x + $table_width}]
foreach upper [lrange $table_boxes 0 end-1] lower [lrange $table_boxes 1 end] {
  set y1 [expr {[lindex $lower 3] + $macro_halo}]
  set y2 [expr {[lindex $upper 1] - $macro_halo}]
  mouth $table_x $y1 [expr {$table_x + $depth}] $y2
  mouth [expr {$table_right - $depth}] $y1 $table_right $y2
}
set array_left $set0_x
set array_right [expr {$set1_x + $bank_width}]
foreach upper {0 2} {
  set y1 [expr {[lindex $bank_rows [expr {$upper + 1}]] + $bank_height + $macro_halo}]
  set y2 [expr {[lindex $bank_rows $upper] - $macro_halo}]
  mouth $array_left $y1 [expr {$array_left + $depth}] $y2
  mouth [expr {$array_right - $depth}] $y1 $array_right $y2
}
set gap_left [expr {$set0_x + $bank_width + $macro_halo}]
set gap_right [expr {$set1_x - $macro_halo}]
if {$gap_right > $gap_left} {
  foreach y $bank_rows {
    mouth $gap_left $y $gap_right [expr {$y + $depth}]
    mouth $gap_left [expr {$y + $bank_height - $depth}] $gap_right [expr {$y + $bank_height}]
  }
}

# pins
proc port_names {bases} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regsub {\[\d+\]$} $name {} base] >= 0 && $base in $bases} {
      lappend names $name
    }
  }
  return $names
}

set pin_pitch [expr {2 * [lindex $horizontal_track_pitches end]}]
set middle [expr {$die_height / 2.0}]
place_pin -pin_name tdc_clk -layer $pin_layer_horizontal -location [list 0 $middle] -force_to_die_boundary
set taken [list $middle]

# Each band carries its 128 taps in order, with the strobe in the middle, next to the
# clock gate that it enables. Pins step clear of tdc_clk where it falls in a band.
foreach channel $channels {
  if {$channel eq "start"} {
    set pins {}
    for {set bit 127} {$bit >= 0} {incr bit -1} {
      lappend pins "ip_start_therm\[$bit\]"
    }
    set hit ip_start_hit
  } else {
    set pins {}
    for {set bit 127} {$bit >= 0} {incr bit -1} {
      lappend pins "ip_stop_therm\[[expr {$channel * 128 + $bit}]\]"
    }
    set hit "ip_stop_hit\[$channel\]"
  }
  set pins [linsert $pins 64 $hit]
  set first [expr {[band_centre $channel] + $band_height / 2}]
  set step [expr {$band_height / [llength $pins]}]
  set slot 0
  foreach pin $pins {
    set y [expr {$first - ($slot + 0.5) * $step}]
    foreach other $taken {
      if {abs($y - $other) < $pin_pitch} {
        set y [expr {$y < $other ? $other - $pin_pitch : $other + $pin_pitch}]
      }
    }
    place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    incr slot
  }
}

set_io_pin_constraint -pin_names [port_names $readout_pins] \
  -region right:[format %.2f $central_bottom]-[format %.2f $central_top]
set_io_pin_constraint -pin_names [port_names $apb_pins] \
  -region bottom:[format %.2f [expr {$die_width / 3}]]-[format %.2f [expr {2 * $die_width / 3}]]
set_io_pin_constraint -pin_names [port_names $scan_pins] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_keepout -exclude left:*

# utilization by the plan's definition
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $tap_master} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set blocked_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {max($core_x, [$box xMin] / double($dbu) - $macro_halo)}]
  set y1 [expr {max($core_y, [$box yMin] / double($dbu) - $macro_halo)}]
  set x2 [expr {min($core_right, [$box xMax] / double($dbu) + $macro_halo)}]
  set y2 [expr {min($core_top, [$box yMax] / double($dbu) + $macro_halo)}]
  set blocked_area [expr {$blocked_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set free_area [expr {$core_width * $core_height - $blocked_area}]
set utilization [expr {($cell_area + $tap_area) / $free_area}]

set record [open $out/1_floorplan.rpt w]
foreach {key value} [list \
  die_um [format "%.2f x %.2f" $die_width $die_height] \
  core_um [format "%.2f x %.2f" $core_width $core_height] \
  arrangement_um "[format %.1f $arrangement_width] x [format %.1f $arrangement_height]" \
  outline_bound $outline_bound \
  utilization_target $utilization_target \
  utilization_synthesized [format %.4f [expr {($synthesized_area + $tap_area) / $free_area}]] \
  utilization [format %.4f $utilization] \
  synthesized_area_um2 [format %.1f $synthesized_area] \
  cell_area_um2 [format %.1f $cell_area] \
  tap_area_um2 [format %.1f $tap_area] \
  free_core_area_um2 [format %.1f $free_area] \
  table_bank_gap_um [format %.1f [expr {$set0_x - $table_right}]] \
  set_gap_um [format %.1f [expr {$set1_x - $set0_x - $bank_width}]] \
  central_band_um [format %.1f [expr {$central_top - $central_bottom}]]] {
  puts $record "$key $value"
  puts [format "floorplan %-22s %s" $key $value]
}
close $record
if {$outline_bound eq "arrangement"} {
  puts [format "floorplan: the macro arrangement sets the outline, so the synthesized cells fill %.1f%% against %.0f%%" \
    [expr {100 * ($synthesized_area + $tap_area) / $free_area}] [expr {100 * $utilization_target}]]
}

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
