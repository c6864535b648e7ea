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

# slices
# Each unit stands beside the macro that it drives, in a placement region of its own: a bank
# with its queue in every hit buffer and its arbiter around its row, a row table with the
# flight calculators of its pair at the row's west end, the capture registers and encoders
# in the west band. The central units, and the slices of the tables in the central band,
# stand unfenced in that band.
source [file join [file dirname [info script]] slices.tcl]
set slice_of [infer_slices $block]

# cell area by slice, with every flop counted as its scan twin
set slice_area [dict create]
set central_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_\d+)$} [$master getName] -> prefix flop]} {
    set twin [[ord::get_db] findMaster ${prefix}s$flop]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set slice [dict get $slice_of [$inst getName]]
  if {$slice eq "central"} {
    set central_area [expr {$central_area + $area}]
  } else {
    dict set slice_area $slice [expr {([dict exists $slice_area $slice] ? [dict get $slice_area $slice] : 0.0) + $area}]
  }
}

# area that a slice's region needs at the planned density, with the tree, repair and hold
proc region_need {slice} {
  global slice_area slice_growth slice_density
  if {![dict exists $slice_area $slice]} {
    error "no cells belong to slice $slice"
  }
  return [expr {[dict get $slice_area $slice] * $slice_growth / $slice_density}]
}

set table_lef [[ord::get_db] findMaster $table_master]
set bank_lef [[ord::get_db] findMaster $bank_master]
set table_width [expr {[$table_lef getWidth] / double($dbu)}]
set table_height [expr {[$table_lef getHeight] / double($dbu)}]
set bank_width [expr {[$bank_lef getWidth] / double($dbu)}]
set bank_height [expr {[$bank_lef getHeight] / double($dbu)}]

# tables by the position of their channels' bands, north to south
# The two northmost stand in bank rows 0 and 1 and the two southmost in rows 2 and 3, west of
# the banks. The rest stand side by side in the central band between rows 1 and 2.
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
  lappend ordered [list $position [expr {$index == $table_count - 1}] $index $inst]
}
set ordered [lsort -real -index 0 [lsort -integer -index 1 $ordered]]
set row_table_index [lmap entry [concat [lrange $ordered 0 1] [lrange $ordered end-1 end]] {lindex $entry 2}]
set row_tables [lmap entry [concat [lrange $ordered 0 1] [lrange $ordered end-1 end]] {lindex $entry 3}]
set central_tables [lmap entry [lrange $ordered 2 end-2] {lindex $entry 3}]

# strip depths
# A bank's slice is split between the strip along its row's north edge, where port 1 gives the
# read data, and the strip along its south edge, where port 0 takes the write. A row table's
# slice is split the same way between the strips above and below the table.
proc strip_depth {need width share} {
  global strip_depth_min
  return [expr {max($strip_depth_min, $share * $need / $width)}]
}

proc rows_geometry {core_height} {
  global slice_area west_band_min slice_density slice_growth macro_halo table_width bank_width \
    table_bank_gap set_gap east_gap
  set west_need 0.0
  foreach slice [dict keys $slice_area] {
    if {[lindex $slice 0] eq "west"} {
      set west_need [expr {$west_need + [region_need $slice]}]
    }
  }
  set west [expr {max($west_band_min, $west_need / $core_height)}]
  set band_x [expr {$west + $macro_halo}]
  set set0_offset [expr {$band_x + $table_width + $table_bank_gap}]
  set set1_offset [expr {$set0_offset + $bank_width + $set_gap}]
  set width [expr {$set1_offset + $bank_width + $east_gap}]
  return [list $west $band_x $set0_offset $set1_offset $width]
}

set bank_strip_width [expr {2 * $bank_width + $set_gap + $east_gap + $table_bank_gap / 2}]
set table_strip_width [expr {$table_width + $macro_halo + $table_bank_gap / 2}]
set north_depth {}
set south_depth {}
for {set row 0} {$row < 4} {incr row} {
  set bank_need [region_need "bank $row"]
  set table_need [region_need "table [lindex $row_table_index $row]"]
  lappend north_depth [expr {max([strip_depth $bank_need $bank_strip_width $bank_north_share], \
    [strip_depth $table_need $table_strip_width $table_north_share])}]
  lappend south_depth [expr {max([strip_depth $bank_need $bank_strip_width [expr {1 - $bank_north_share}]], \
    [strip_depth $table_need $table_strip_width [expr {1 - $table_north_share}]])}]
}

# central band
# The central tables stand halfway up the band with the central units beside them, between
# the south strip of bank 1 and the north strip of bank 2.
set central_need [expr {$central_area * $slice_growth / $slice_density}]
foreach index [lmap entry [lrange $ordered 2 end-2] {lindex $entry 2}] {
  set central_need [expr {$central_need + [region_need "table $index"]}]
}
if {[dict exists $slice_area "control 0"]} {
  set central_need [expr {$central_need + [region_need "control 0"]}]
}

set top_gap [expr {$macro_halo + [lindex $north_depth 0]}]
set row_gap_01 [expr {2 * $macro_halo + [lindex $south_depth 0] + [lindex $north_depth 1]}]
set row_gap_23 [expr {2 * $macro_halo + [lindex $south_depth 2] + [lindex $north_depth 3]}]
set bottom_gap [expr {$macro_halo + [lindex $south_depth 3]}]

set core_guess [expr {4 * $bank_height + 2000.0}]
for {set pass 0} {$pass < 4} {incr pass} {
  lassign [rows_geometry $core_guess] west_band_width band_x set0_offset set1_offset arrangement_width
  set table_blocks [expr {[llength $central_tables] * ($table_width + 2 * $macro_halo) * ($table_height + 2 * $macro_halo)}]
  set middle [expr {max($table_height + 2 * $macro_halo, ($central_need + $table_blocks) / ($arrangement_width - $band_x))}]
  set central_band [expr {2 * $macro_halo + [lindex $south_depth 1] + $middle + [lindex $north_depth 2]}]
  set arrangement_height [expr {$top_gap + 4 * $bank_height + $row_gap_01 + $central_band + $row_gap_23 + $bottom_gap}]
  set core_guess $arrangement_height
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
  set odb_orientation [dict get {N R0 FN MY FS MX S R180} $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $odb_orientation -exact
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# bank rows, bank 0 north to bank 3 south, set 0 west and set 1 east
# The spare height goes to the central band. A row's table stands at the west end with its
# top edge level with the banks', where the tile rule holds for both.
set column_x [expr {$core_x + [snap $band_x $site_width up]}]
set set0_x [expr {$core_x + [snap $set0_offset $site_width up]}]
set set1_x [expr {$core_x + [snap $set1_offset $site_width up]}]
set row_y [list \
  [expr {$core_top - $top_gap - $bank_height}] \
  [expr {$core_top - $top_gap - 2 * $bank_height - $row_gap_01}] \
  [expr {$core_y + $bottom_gap + $bank_height + $row_gap_23}] \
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
foreach inst $row_tables y $bank_rows {
  set y [sram_y [expr {$y + $bank_height - $table_height}] $table_height]
  place_sram $inst $column_x $y $table_orientation
}
set central_bottom [expr {[lindex $bank_rows 2] + $bank_height}]
set central_top [lindex $bank_rows 1]

# central tables, halfway up the band's middle, below the bank columns
set middle_bottom [expr {$central_bottom + $macro_halo + [lindex $north_depth 2]}]
set middle_top [expr {$central_top - $macro_halo - [lindex $south_depth 1]}]
set y [sram_y [expr {($middle_bottom + $middle_top - $table_height) / 2}] $table_height]
foreach inst $central_tables x [list $set0_x $set1_x] {
  if {$x eq ""} {
    error "only two central tables fit below the bank columns"
  }
  set x [expr {$core_x + [snap [expr {$x - $core_x + ($bank_width - $table_width) / 2}] $site_width]}]
  place_sram $inst $x $y $table_orientation
}

# rows, taps and ties
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_length
foreach port {HI LO} {
  repair_tie_fanout -separation $tie_separation */$tie_master/$port
}

# placement regions
# A region is closed to every cell outside its group. Boxes snap to the nearest row and site
# edges, so that neighbouring boxes meet and no sliver of rows is left between them.
proc region_box {region x1 y1 x2 y2} {
  global dbu core_x core_y site_width row_height
  set x1 [expr {$core_x + [snap [expr {$x1 - $core_x}] $site_width]}]
  set x2 [expr {$core_x + [snap [expr {$x2 - $core_x}] $site_width]}]
  set y1 [expr {$core_y + [snap [expr {$y1 - $core_y}] $row_height]}]
  set y2 [expr {$core_y + [snap [expr {$y2 - $core_y}] $row_height]}]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return 0.0
  }
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  return [expr {($x2 - $x1) * ($y2 - $y1)}]
}

set regions [dict create]
proc slice_region {slice boxes} {
  global block regions
  set name [string map {{ } _} $slice]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set area 0.0
  foreach box $boxes {
    set area [expr {$area + [region_box $region {*}$box]}]
  }
  set group [odb::dbGroup_create $region $name]
  dict set regions $slice [list $group $area 0.0 0]
}

# Strips of neighbouring rows that meet in a channel share it at the middle, should the tile
# rule have moved a row into the other's strip.
set west_x [expr {$core_x + $west_band_width}]
set table_split [expr {$column_x + $table_width + $table_bank_gap / 2}]
set strips {}
foreach row {0 1 2 3} {
  set top [expr {[lindex $bank_rows $row] + $bank_height + $macro_halo}]
  set bottom [expr {[lindex $bank_rows $row] - $macro_halo}]
  lappend strips [list $top [expr {$top + [lindex $north_depth $row]}] \
    [expr {$bottom - [lindex $south_depth $row]}] $bottom]
}
foreach {upper lower} {0 1 2 3} {
  lassign [lindex $strips $upper] upper_top upper_north upper_south upper_bottom
  lassign [lindex $strips $lower] lower_top lower_north lower_south lower_bottom
  if {$upper_south < $lower_north} {
    set middle [expr {($upper_south + $lower_north) / 2}]
    lset strips $upper 2 $middle
    lset strips $lower 1 $middle
  }
}

# Each channel's capture registers and encoder stand in the west band beside its own pins.
set band_top [expr {$die_height - $pin_corner_keepout}]
set band_height [expr {($die_height - 2 * $pin_corner_keepout) / [llength $channels]}]
foreach channel $channels {
  set index [expr {$channel eq "start" ? $stop_count : $channel}]
  set position [lsearch -exact $channels $channel]
  set high [expr {min($core_top, $band_top - $position * $band_height)}]
  set low [expr {max($core_y, $band_top - ($position + 1) * $band_height)}]
  slice_region "west $index" [list [list $core_x $low $west_x $high]]
}

foreach row {0 1 2 3} {
  lassign [lindex $strips $row] top north south bottom
  slice_region "bank $row" [list [list $table_split $top $core_right $north] [list $table_split $south $core_right $bottom]]
  slice_region "table [lindex $row_table_index $row]" [list [list $west_x $top $table_split $north] [list $west_x $south $table_split $bottom]]
}

# The APB bridge and the registers stand between the central tables, above the APB pins, so
# that only the bus itself crosses the rows to the south edge.
if {[llength $central_tables] == 2} {
  set west_table [[lindex $central_tables 0] getBBox]
  set east_table [[lindex $central_tables 1] getBBox]
  slice_region "control 0" [list [list [expr {[$west_table xMax] / double($dbu) + $macro_halo}] \
    [expr {[$west_table yMin] / double($dbu) - $macro_halo}] [expr {[$east_table xMin] / double($dbu) - $macro_halo}] \
    [expr {[$west_table yMax] / double($dbu) + $macro_halo}]]]
}

# Across each bank row, the gaps between the macros' halos and the strip at the east end
# carry the wires that cross the row, and no cell stands there.
# Taps in those strips have no cell to serve and go.
set crossings {}
foreach y $bank_rows {
  set box [list [expr {round(($column_x - $macro_halo) * $dbu)}] [expr {round(($y - $macro_halo) * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round(($y + $bank_height + $macro_halo) * $dbu)}]]
  odb::dbBlockage_create $block {*}$box
  lappend crossings $box
}
set removed_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} {
    continue
  }
  set bbox [$inst getBBox]
  foreach box $crossings {
    lassign $box x1 y1 x2 y2
    if {[$bbox xMax] > $x1 && [$bbox xMin] < $x2 && [$bbox yMax] > $y1 && [$bbox yMin] < $y2} {
      odb::dbInst_destroy $inst
      incr removed_taps
      break
    }
  }
}
puts "floorplan crossing strips took $removed_taps taps"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![dict exists $slice_of [$inst getName]]} {
    continue
  }
  set slice [dict get $slice_of [$inst getName]]
  if {[dict exists $regions $slice]} {
    lassign [dict get $regions $slice] group area cells count
    $group addInst $inst
    set master [$inst getMaster]
    set cells [expr {$cells + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set regions $slice [list $group $area $cells [incr count]]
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

proc band_centre {channel} {
  global channels band_top band_height
  return [expr {$band_top - ([lsearch -exact $channels $channel] + 0.5) * $band_height}]
}

set pin_pitch $interpolator_pin_pitch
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
set blocked_area [macro_blocked_area $block $macro_halo]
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
  west_band_um [format %.1f [expr {$column_x - $core_x - $macro_halo}]] \
  table_bank_gap_um [format %.1f [expr {$set0_x - $column_x - $table_width}]] \
  set_gap_um [format %.1f [expr {$set1_x - $set0_x - $bank_width}]] \
  east_gap_um [format %.1f [expr {$core_right - $set1_x - $bank_width}]] \
  top_gap_um [format %.1f $top_gap] \
  row_gap_01_um [format %.1f $row_gap_01] \
  row_gap_23_um [format %.1f $row_gap_23] \
  bottom_gap_um [format %.1f $bottom_gap] \
  central_tables [llength $central_tables] \
  central_band_um [format %.1f [expr {$central_top - $central_bottom}]]] {
  puts $record "$key $value"
  puts [format "floorplan %-22s %s" $key $value]
}
foreach {slice entry} $regions {
  lassign $entry group area cells count
  set name [string map {{ } _} $slice]
  set fill [expr {$area > 0 ? $cells / $area : 1.0}]
  foreach {key value} [list region_${name}_um2 [format %.0f $area] region_${name}_cells $count \
      region_${name}_fill [format %.3f $fill]] {
    puts $record "$key $value"
    puts [format "floorplan %-22s %s" $key $value]
  }
}
close $record
if {$outline_bound ne "utilization"} {
  puts [format "floorplan: the macro arrangement sets the outline, so the synthesized cells fill %.1f%% against %.0f%%" \
    [expr {100 * ($synthesized_area + $tap_area) / $free_area}] [expr {100 * $utilization_target}]]
}

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
