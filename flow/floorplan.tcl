source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macro_area.tcl]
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

# channel widths from the pins that face them
set horizontal_capacity 0.0
foreach pitch $horizontal_track_pitches {
  set horizontal_capacity [expr {$horizontal_capacity + $track_usage / $pitch}]
}
set vertical_capacity 0.0
foreach pitch $vertical_track_pitches {
  set vertical_capacity [expr {$vertical_capacity + $track_usage / $pitch}]
}

# A channel holds the logic at its pins in rows at least as deep as its pins need tracks,
# and never shallower than a row that takes a tap. Narrow edges carry a few address and
# control pins, whose wires run in the gap to the channels at its ends, so neighbours face
# each other across halos alone.
proc channel_width {pins capacity sides} {
  global macro_halo min_row_length
  set rows [expr {max($min_row_length, $pins / $capacity)}]
  return [expr {$sides * $macro_halo + $rows}]
}
proc side_gap {pins_a pins_b capacity} {
  global macro_halo narrow_edge_pins shared_halo
  if {$pins_a <= $narrow_edge_pins && $pins_b <= $narrow_edge_pins} {
    return [expr {$shared_halo ? $macro_halo : 2 * $macro_halo}]
  }
  return [channel_width [expr {$pins_a + $pins_b}] $capacity 2]
}

set table_bank_gap [expr {max($table_bank_gap_min, [side_gap [dict get $table_pins E] [dict get $bank0_pins W] $vertical_capacity])}]
set set_gap [expr {max($set_gap_min, [side_gap [dict get $bank0_pins E] [dict get $bank1_pins W] $vertical_capacity])}]
if {$east_flush && [dict get $bank1_pins E] <= $narrow_edge_pins} {
  set east_gap 0.0
} else {
  set east_gap [channel_width [dict get $bank1_pins E] $vertical_capacity 1]
  if {[dict get $bank1_pins E] <= $narrow_edge_pins} {
    set east_gap $macro_halo
  }
}
set north_pins [expr {max([dict get $table_pins N], [dict get $bank0_pins N], [dict get $bank1_pins N])}]
set south_pins [expr {max([dict get $table_pins S], [dict get $bank0_pins S], [dict get $bank1_pins S])}]
set top_gap [channel_width $north_pins $horizontal_capacity 1]
set row_gap [channel_width [expr {$north_pins + $south_pins}] $horizontal_capacity 2]
set bottom_gap [channel_width $south_pins $horizontal_capacity 1]

# tables by the position of their channels' bands, north to south
# Where every table fits in one row across the central band, within the width that tables at
# the rows' west ends would give the rows, all of them stand there and the rows start at the
# west band. Otherwise the two northmost stand in bank rows 0 and 1 and the two southmost in
# rows 2 and 3, west of the banks, and the rest stand in the central band between rows 1 and 2.
# The start's times go to every flight calculator, so its table stands nearest the flight logic:
# furthest east under the bank columns, and first in a row of them all.
set stops {}
for {set stop [expr {$stop_count - 1}]} {$stop >= 0} {incr stop -1} {
  lappend stops $stop
}
set channels [linsert $stops [expr {$stop_count - $stop_count / 2}] start]
set ordered {}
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
  set position 0.0
  foreach channel $served {
    set position [expr {$position + [lsearch -exact $channels $channel] / double([llength $served])}]
  }
  lappend ordered [list $position [expr {$index == $table_count - 1}] $inst]
}
set positions $ordered
set ordered [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $ordered]] {lindex $entry 2}]
set table_gap [side_gap [dict get $table_pins E] [dict get $table_pins W] $vertical_capacity]
set central_row_width [expr {$table_count * $table_width + ($table_count - 1) * $table_gap}]
set tables_central [expr {$central_row_width <= $table_width + $table_bank_gap + 2 * $bank_width + $set_gap}]
if {$tables_central} {
  set row_tables {}
  set central_tables [lmap entry [lsort -integer -decreasing -index 1 [lsort -real -index 0 $positions]] {lindex $entry 2}]
} else {
  set row_tables [concat [lrange $ordered 0 1] [lrange $ordered end-1 end]]
  set central_tables [lrange $ordered 2 end-2]
}

# central band
# Between bank rows 1 and 2 the central tables have logic rows above and below them, and
# with no central table the band is a channel like the others.
if {[llength $central_tables]} {
  set central_band [expr {2 * $macro_halo + $table_height \
    + [channel_width [expr {$south_pins + [dict get $table_pins N]}] $horizontal_capacity 2] \
    + [channel_width [expr {[dict get $table_pins S] + $north_pins}] $horizontal_capacity 0]}]
} else {
  set central_band $row_gap
}

# smallest core that holds the arrangement
set band_x [snap [expr {$west_band_width + $macro_halo}] $site_width up]
if {$tables_central} {
  set set0_offset $band_x
} else {
  set set0_offset [snap [expr {$band_x + $table_width + $table_bank_gap}] $site_width up]
}
set set1_offset [snap [expr {$set0_offset + $bank_width + $set_gap}] $site_width up]
set arrangement_width [expr {$set1_offset + $bank_width + $east_gap}]
if {$tables_central} {
  set arrangement_width [expr {max($arrangement_width, $band_x + $central_row_width + $macro_halo)}]
}
set arrangement_height [expr {$top_gap + 4 * $bank_height + 2 * $row_gap + $central_band + $bottom_gap}]

# Columns: the bank SRAMs stand upright, banks 0 and 1 north and banks 2 and 3 south of a
# central band, each bank's two sets facing across the channel that takes their port 0 data.
# Every channel opens onto the band, so no wire crosses a macro. The tables stand in the band
# in two rows of three, their port 0 edges facing across a middle channel.
if {$arrangement eq "columns"} {
  set column_offsets {}
  set x [snap [expr {$west_band_width + $macro_halo}] $site_width up]
  foreach gap [list $column_write_gap $column_read_gap $column_write_gap {}] {
    lappend column_offsets $x
    if {$gap ne ""} {
      set x [snap [expr {$x + $bank_height + $gap}] $site_width up]
    }
  }
  set table_middle [channel_width [expr {2 * [dict get $table_pins S]}] $horizontal_capacity 2]
  set arrangement_width [expr {max([lindex $column_offsets end] + $bank_height + $column_east_gap, \
    $band_x + 3 * $table_width + 2 * $column_table_gap + $macro_halo)}]
  set arrangement_height [expr {4 * $macro_halo + 2 * $bank_width + 2 * ($table_height + $macro_halo) \
    + $table_middle + 2 * $min_row_length}]
}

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
} elseif {$arrangement_width >= $arrangement_height / $aspect_ratio} {
  set outline_bound arrangement_width
} else {
  set outline_bound arrangement_height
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
  set odb_orientation [dict get {N R0 FN MY FS MX S R180 R90 R90 R270 R270 MXR90 MXR90 MYR90 MYR90} $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $odb_orientation -exact
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

if {$arrangement eq "rows"} {
  # bank rows, bank 0 north to bank 3 south, set 0 west and set 1 east
  # The spare height goes to the central band. A row's table stands at the west end with its
  # top edge level with the banks', where the tile rule holds for both.
  set column_x [expr {$core_x + $band_x}]
  set set0_x [expr {$core_x + $set0_offset}]
  set set1_x [expr {$core_x + $set1_offset}]
  if {$east_flush} {
    set set1_x [expr {$core_x + [snap [expr {$core_width - $bank_width}] $site_width down]}]
  }
  # With every table in the central band the rows are narrower than the outline. The bank array
  # stands at the east edge and the width left over goes west of it, beside the west band, where
  # the wires between the band and the rows run north and south. The tables stand in one row
  # whose gap continues the gap between the sets, so that the wires in it run on straight
  # through the band, with as many tables east of it as fit above set 1 and the start's table
  # westmost. The band's two ends are left to the logic: the flight logic and hit buffers at the
  # west end, the readout at the east end beside its pins.
  # Trials: with the banks beside the west band and the set gap's mouth under a table, its wires
  # turned into the 40 um between the table's halo and the row's, and the global route
  # overflowed there; with the set gap under a gap between tables but the banks west of an empty
  # strip, the 30 um of rows in the set gap took the APB logic at 88% and overflowed.
  if {$tables_central} {
    set shift [snap [expr {$core_right - $east_gap - $set1_x - $bank_width}] $site_width down]
    set set0_x [expr {$set0_x + $shift}]
    set set1_x [expr {$set1_x + $shift}]
    set gap_centre [expr {$set0_x + $bank_width + $set_gap / 2}]
    set east_tables [expr {min($table_count - 1, int(floor(($core_right - $gap_centre - $table_gap / 2 - $macro_halo + $table_gap) \
      / ($table_width + $table_gap))))}]
    set table_row_x [expr {$core_x + [snap [expr {$gap_centre - $table_gap / 2 \
      - ($table_count - $east_tables) * ($table_width + $table_gap) + $table_gap - $core_x}] $site_width down]}]
  }
  set row_y [list \
    [expr {$core_top - $top_gap - $bank_height}] \
    [expr {$core_top - $top_gap - 2 * $bank_height - $row_gap}] \
    [expr {$core_y + $bottom_gap + $bank_height + $row_gap}] \
    [expr {$core_y + $bottom_gap}]]
  set bank_rows {}
  foreach nominal $row_y {
    lappend bank_rows [sram_y $nominal $bank_height]
  }
  foreach entry $banks {
    lassign $entry index set inst
    set x [expr {$set ? $set1_x : $set0_x}]
    place_sram $inst $x [lindex $bank_rows $index] [lindex $bank_orientation $set]
  }
  foreach inst $row_tables y [lrange $bank_rows 0 [expr {[llength $row_tables] - 1}]] {
    set y [sram_y [expr {$y + $bank_height - $table_height}] $table_height]
    place_sram $inst $column_x $y $table_orientation
  }
  set central_bottom [expr {[lindex $bank_rows 2] + $bank_height}]
  set central_top [lindex $bank_rows 1]

  # central tables, halfway up the band
  # Each stands below a column of bank SRAMs, set 0's first, so that the lines of the gaps beside
  # the narrow edges run on straight through the band, and the band's west end beside the west
  # band is left to the flight logic that meets there.
  set y [sram_y [expr {($central_bottom + $central_top - $table_height) / 2}] $table_height]
  if {$tables_central} {
    # one row, its gap on the line of the set gap
    if {$table_row_x < $column_x} {
      error "the row of [llength $central_tables] tables does not fit west of the set gap"
    }
    set x $table_row_x
    foreach inst $central_tables {
      place_sram $inst $x $y $table_orientation
      set x [expr {$core_x + [snap [expr {$x - $core_x + $table_width + $table_gap}] $site_width up]}]
    }
  } else {
    foreach inst $central_tables x [list $set0_x $set1_x] {
      if {$x eq ""} {
        error "only two central tables fit below the bank columns"
      }
      set x [expr {$core_x + [snap [expr {$x - $core_x + ($bank_width - $table_width) / 2}] $site_width]}]
      place_sram $inst $x $y $table_orientation
    }
  }
} else {
  # bank columns
  # Port 0's data faces the channel between a bank's sets and its address and select face the
  # band. Each SRAM stands a halo from the core's edge, since its far edge carries port 1's
  # address.
  # The rows between the two halves are a whole number of met5 pitches, within a tenth of a
  # micron, so that the straps lie on the same ring sides of every upright SRAM.
  set south_y [expr {$core_y + [snap $column_bottom_gap $row_height up]}]
  set rows_apart [expr {int(floor(($core_top - $macro_halo - $bank_width - $south_y) / $row_height + 1e-6))}]
  while {abs(fmod($rows_apart * $row_height + $met5_strap_pitch / 2, $met5_strap_pitch) - $met5_strap_pitch / 2) > 0.1} {
    incr rows_apart -1
  }
  set north_y [expr {$south_y + $rows_apart * $row_height}]
  foreach entry $banks {
    lassign $entry index set inst
    set north [expr {$index < 2}]
    set x [expr {$core_x + [lindex $column_offsets [expr {2 * ($index % 2) + $set}]]}]
    set orientation [lindex [lindex $column_orientations [expr {!$north}]] $set]
    place_sram $inst $x [expr {$north ? $north_y : $south_y}] $orientation
  }
  set central_bottom [expr {$south_y + $bank_width}]
  set central_top $north_y

  # tables in the band, north channels' tables in the upper row
  set middle [expr {($central_bottom + $central_top) / 2}]
  set upper_y [expr {$core_y + [snap [expr {$middle + $table_middle / 2 - $core_y}] $row_height up]}]
  set lower_y [expr {$core_y + [snap [expr {$middle - $table_middle / 2 - $table_height - $core_y}] $row_height down]}]
  # With the tables at the band's west end, the west band and the middle channel between the
  # table rows overflowed in the tree step's global route. At its east end the logic meets the
  # west band along the whole band.
  # The start's band lies between those of stops 5 and 4, so its table takes the upper row.
  set column_tables [lmap entry [lsort -real -index 0 [lsort -integer -decreasing -index 1 $positions]] {lindex $entry 2}]
  foreach inst $column_tables slot {0 1 2 0 1 2} row {0 0 0 1 1 1} {
    set x [expr {$core_x + [snap [expr {$band_x + $slot * ($table_width + $column_table_gap)}] $site_width up]}]
    if {$column_tables_east} {
      set x [expr {$core_x + [snap [expr {$core_width - $column_east_gap - (3 - $slot) * $table_width \
        - (2 - $slot) * $column_table_gap}] $site_width down]}]
    }
    place_sram $inst $x [sram_y [expr {$row ? $lower_y : $upper_y}] $table_height] [expr {$row ? "FS" : "N"}]
  }
  set row_tables {}
  set central_tables $column_tables
}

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
if {$arrangement eq "rows"} {
  # Where a gap between neighbours meets a channel, the gap's wires turn along the channel.
  # Cells are kept off the channel for the gap's width and a mouth's depth on each side.
  set depth $channel_mouth_depth
  set gaps {}
  foreach inst $row_tables {
    lappend gaps [list $inst $table_bank_gap]
  }
  foreach entry $banks {
    if {[lindex $entry 1] == 0} {
      lappend gaps [list [lindex $entry 2] $set_gap]
    }
  }
  foreach entry $gaps {
    lassign $entry inst width
    set box [$inst getBBox]
    set x [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    set x1 [expr {$x - $depth}]
    set x2 [expr {$x + $width + $depth}]
    foreach {low high} [list [expr {$y2 + $macro_halo}] [expr {$y2 + $macro_halo + $depth}] \
        [expr {$y1 - $macro_halo - $depth}] [expr {$y1 - $macro_halo}]] {
      mouth $x1 [expr {max($low, $core_y)}] $x2 [expr {min($high, $core_top)}]
    }
  }

  # The central tables' north edges carry the wires that run along them to the band's ends, and
  # the first global routes overfilled a tile just beyond a table's halo by one track. A lane of
  # soft blockage there keeps the first placement off those tiles.
  foreach inst $central_tables {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set x2 [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set top [expr {[$box yMax] / double($dbu) + $macro_halo}]
    set bottom [expr {[$box yMin] / double($dbu) - $macro_halo}]
    if {$central_table_lane > 0} {
      mouth $x1 $top $x2 [expr {$top + $central_table_lane}]
    }
  }
} else {
  # The channels between the columns and the strip above the north columns carry wires only.
  # Cells placed there in the first run had to reach the band along the channel, and the
  # foot of a channel overflowed.
  if {$column_channels_closed} {
    foreach left [lrange $column_offsets 0 end-1] right [lrange $column_offsets 1 end] {
      foreach {y1 y2} [list $north_y $core_top $core_y [expr {$south_y + $bank_width}]] {
        odb::dbBlockage_create $block [expr {round(($core_x + $left + $bank_height) * $dbu)}] [expr {round($y1 * $dbu)}] \
          [expr {round(($core_x + $right) * $dbu)}] [expr {round($y2 * $dbu)}]
      }
    }
    foreach {y1 y2} [list [expr {$north_y + $bank_width}] $core_top] {
      if {$y2 > $y1} {
        odb::dbBlockage_create $block [expr {round(($core_x + [lindex $column_offsets 0]) * $dbu)}] \
          [expr {round($y1 * $dbu)}] [expr {round($core_right * $dbu)}] [expr {round($y2 * $dbu)}]
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $tap_master} {
        continue
      }
      set box [$inst getBBox]
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] \
            && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
          odb::dbInst_destroy $inst
          break
        }
      }
    }
  }

  # Where a channel between columns opens onto the band, its wires turn along the band.
  set depth $channel_mouth_depth
  foreach left [lrange $column_offsets 0 end-1] right [lrange $column_offsets 1 end] {
    set x1 [expr {$core_x + $left + $bank_height - $depth}]
    set x2 [expr {$core_x + $right + $depth}]
    mouth $x1 [expr {$north_y - $macro_halo - $depth}] $x2 [expr {$north_y - $macro_halo}]
    mouth $x1 [expr {$central_bottom + $macro_halo}] $x2 [expr {$central_bottom + $macro_halo + $depth}]
    if {$south_y - $macro_halo > $core_y} {
      mouth $x1 $core_y $x2 [expr {$south_y - $macro_halo}]
    }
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

set band_top [expr {$die_height - $pin_corner_keepout}]
set band_height [expr {($die_height - 2 * $pin_corner_keepout) / [llength $channels]}]
proc band_centre {channel} {
  global channels band_top band_height
  return [expr {$band_top - ([lsearch -exact $channels $channel] + 0.5) * $band_height}]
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
# In the columns arrangement the south columns cover the south edge but for the west band's
# end, where the APB and scan ports then stand.
if {$arrangement eq "columns" && $column_south_ports_west} {
  set region bottom:[format %.2f [expr {$core_x + $pin_corner_keepout}]]-[format %.2f [expr {$core_x + $band_x}]]
  set_io_pin_constraint -pin_names [concat [port_names $apb_pins] [port_names $scan_pins]] -region $region
} else {
  set_io_pin_constraint -pin_names [port_names $apb_pins] \
    -region bottom:[format %.2f [expr {$die_width / 3}]]-[format %.2f [expr {2 * $die_width / 3}]]
  set_io_pin_constraint -pin_names [port_names $scan_pins] -region bottom:*
}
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
set blocked_area [macro_blocked_area $block $macro_halo]
set free_area [expr {$core_width * $core_height - $blocked_area}]
set utilization [expr {($cell_area + $tap_area) / $free_area}]

if {$arrangement eq "rows"} {
  set arrangement_record [list \
    west_band_um [format %.1f [expr {$column_x - $core_x - $macro_halo}]] \
    [expr {$tables_central ? "table_gap_um" : "table_bank_gap_um"}] \
      [format %.1f [expr {$tables_central ? $table_gap : $set0_x - $column_x - $table_width}]] \
    set_gap_um [format %.1f [expr {$set1_x - $set0_x - $bank_width}]] \
    east_gap_um [format %.1f [expr {$core_right - $set1_x - $bank_width}]] \
    top_gap_um [format %.1f $top_gap] \
    row_gap_um [format %.1f $row_gap] \
    bottom_gap_um [format %.1f $bottom_gap] \
    central_tables [llength $central_tables]]
  if {$tables_central} {
    lappend arrangement_record bank_west_gap_um [format %.1f [expr {$set0_x - $column_x}]]
  }
} else {
  set arrangement_record [list \
    west_band_um [format %.1f $west_band_width] \
    column_write_gap_um [format %.1f $column_write_gap] \
    column_read_gap_um [format %.1f $column_read_gap] \
    east_gap_um [format %.1f [expr {$core_right - $core_x - [lindex $column_offsets end] - $bank_height}]] \
    table_middle_um [format %.1f [expr {$upper_y - $lower_y - $table_height}]] \
    central_tables [llength $central_tables]]
}
set record [open $out/1_floorplan.rpt w]
foreach {key value} [concat [list \
  arrangement $arrangement \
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
  free_core_area_um2 [format %.1f $free_area]] \
  $arrangement_record \
  [list central_band_um [format %.1f [expr {$central_top - $central_bottom}]]]] {
  puts $record "$key $value"
  puts [format "floorplan %-22s %s" $key $value]
}
close $record
if {$outline_bound ne "utilization"} {
  puts [format "floorplan: the macro arrangement sets the outline, so the synthesized cells fill %.1f%% against %.0f%%" \
    [expr {100 * ($synthesized_area + $tap_area) / $free_area}] [expr {100 * $utilization_target}]]
}

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
