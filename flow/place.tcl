source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macro_area.tcl]
source [file join [file dirname [info script]] growth.tcl]
set_thread_count $thread_count
set out $::env(FLOW_DIR)

read_db $out/2_pdn.odb
define_corners {*}$corners
foreach corner $corners library [list $::env(FLOW_LIB_SLOW) $::env(FLOW_LIB_FAST)] {
  read_liberty -corner $corner $library
  foreach macro_library $::env(FLOW_MACRO_LIBS) {
    read_liberty -corner $corner $macro_library
  }
}
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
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
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells and free core area, outside the macros and their halos
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - [macro_blocked_area $block $macro_halo]}]
set density [expr {min($place_density_max, max($place_density, $cell_area / $free_area + $place_density_margin))}]

set_placement_padding -masters $tie_master -left 1 -right 1

# readout port group at the east pins
# The registers that drive the readout outputs, and those that rd_ready steers, stand in a
# region beside the pins. Placed freely in release 1.4 they stood 664 um from the pins, and
# rd_ready kept only 0.375 ns at 125 MHz.
set port_group {}
foreach inst [concat [get_fanin -to [get_ports $readout_outputs] -startpoints_only -only_cells -flat] \
    [get_fanout -from [get_ports $readout_ready] -endpoints_only -only_cells -flat]] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {![[$db_inst getMaster] isBlock]} {
    dict set port_group [$db_inst getName] $db_inst
  }
}
set pin_low 1e12
set pin_high -1e12
foreach bterm [$block getBTerms] {
  if {[regsub {\[\d+\]$} [$bterm getName] {} base] >= 0 && $base in $readout_pins} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_low [expr {min($pin_low, [$box yMin])}]
    set pin_high [expr {max($pin_high, [$box yMax])}]
  }
}
set margin [expr {round($readout_region_margin * $dbu)}]
set region [odb::dbRegion_create $block $readout_region]
odb::dbBox_create $region [expr {[$core xMax] - round($readout_region_depth * $dbu)}] \
  [expr {max([$core yMin], $pin_low - $margin)}] [$core xMax] [expr {min([$core yMax], $pin_high + $margin)}]
foreach db_inst [dict values $port_group] {
  $region addInst $db_inst
}
puts "place readout_port_registers [dict size $port_group]"

# Scan chains are stitched by location, so the cells get a first placement by wire
# length alone.
if {[file exists flow/scan_stitch.tcl]} {
  global_placement -skip_io -density $density
  source flow/scan_stitch.tcl
  set scan_stitched 1
} else {
  set scan_stitched 0
}

global_placement -timing_driven -routability_driven -density $density \
  -keep_resize_below_overflow $placement_repair_overflow
source [file join [file dirname [info script]] spares.tcl]
estimate_parasitics -placement

# The functional constraints hold the scan controls constant, and a constant net gets no
# buffers. The case analysis is lifted for the design repair, so that scan_en and
# test_mode get buffer trees to every scan flop and clock gate, and then put back.
foreach {port value} $functional_case {
  unset_case_analysis [get_ports $port]
}
buffer_ports
repair_design
foreach {port value} $functional_case {
  set_case_analysis $value [get_ports $port]
}
detailed_placement

foreach {port value} $functional_case {
  set loads [llength [[[$block findBTerm $port] getNet] getITerms]]
  puts "place ${port}_port_loads $loads"
  if {$loads > $scan_enable_fanout_max} {
    error "$port drives $loads pins without a buffer tree"
  }
}

# setup at the slow and fast corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

# figures for the run table
estimate_parasitics -placement
set cells 0
set taps 0
set macros 0
set std_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getName] eq $tap_master} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set std_area [expr {$std_area + $area}]
  }
}
set die [$block getDieArea]
set figures [list \
  die_um [format "%.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
  core_um [format "%.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
  utilization [format %.4f [expr {($std_area + $tap_area) / $free_area}]] \
  cells $cells \
  cell_area_um2 [format %.1f $std_area] \
  taps $taps \
  macros $macros \
  scan_stitched $scan_stitched]
set figures [concat $figures [growth_figures]]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  lappend figures \
    setup_slack_${corner}_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene max]}]] \
    setup_tns_${corner}_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]] \
    hold_slack_${corner}_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene min]}]] \
    hold_tns_${corner}_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
set record [open $out/3_place.rpt w]
foreach {key value} $figures {
  puts $record "$key $value"
  puts [format "place %-22s %s" $key $value]
}
close $record

write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
