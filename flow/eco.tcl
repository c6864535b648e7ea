source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]
source [file join [file dirname [info script]] growth.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
set_thread_count $thread_count
set out $::env(FLOW_DIR)

read_db $out/6_final.odb
define_corners {*}$corners
foreach corner $corners library [list $::env(FLOW_LIB_SLOW) $::env(FLOW_LIB_FAST)] {
  read_liberty -corner $corner $library
  foreach macro_library $::env(FLOW_MACRO_LIBS) {
    read_liberty -corner $corner $macro_library
  }
}
source $::env(FLOW_PLATFORM)/setRC.tcl
if {[info exists ::env(FLOW_ESTIMATE_HOOK)]} {
  source $::env(FLOW_ESTIMATE_HOOK)
}
source $::env(FLOW_CELL_LIST)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1
set block [ord::get_db_block]

# parasitics of the final layout
# Sign-off's extraction is read only where the layout that sign-off read is this one.
set signoff $::env(FLOW_ECO_SIGNOFF)
set parasitics signoff
if {[catch {exec cmp -s $signoff/layout/final.def $out/6_final.def}]} {
  set parasitics flow
}
foreach {corner name} $eco_parasitics {
  if {![file exists $signoff/parasitics/$name.spef]} {
    set parasitics flow
  }
}
foreach {corner name} $eco_parasitics {
  if {$parasitics eq "signoff"} {
    set file $signoff/parasitics/$name.spef
  } else {
    set file $out/6_final.$corner.spef
  }
  read_spef -corner $corner $file
  puts "eco $corner parasitics from $file"
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Slew is judged with the scan controls free, as sign-off's electrical check sees it in
# both modes, so that nets held constant in one mode still count. Clock nets, which the
# repair leaves alone, are counted apart, and the pins that missed before the repair are
# followed by name.
proc find_pin {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] < 0} {
    return [get_ports $escaped]
  }
  return [get_pins $escaped]
}

proc slew_figures {watched} {
  foreach {port value} $::functional_case {
    unset_case_analysis [get_ports $port]
  }
  set scene [lindex $::corners 0]
  with_output_to_variable worst {report_check_types -max_slew -max_count 1000 -digits 4 -scene $scene}
  with_output_to_variable misses {report_check_types -max_slew -violators -digits 4 -scene $scene}
  set pattern {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+ \((?:VIOLATED|MET)\)}
  set rows [regexp -all -inline -line $pattern $worst]
  if {$rows eq ""} {
    error "eco: no slew check in the report"
  }
  set signal_slew {}
  set clock_slew {}
  foreach {line name slew} $rows {
    set clocked [expr {[string first / $name] >= 0 && [get_property [find_pin $name] clocks] ne ""}]
    if {$clocked && $clock_slew eq ""} {
      set clock_slew $slew
      puts "eco worst clock slew at $scene: $name $slew ns"
    } elseif {!$clocked && $signal_slew eq ""} {
      set signal_slew $slew
      puts "eco worst signal slew at $scene: $name $slew ns"
    }
  }
  set watched_slew 0.0
  foreach name $watched {
    set pin [find_pin $name]
    set watched_slew [expr {max($watched_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  foreach {port value} $::functional_case {
    set_case_analysis $value [get_ports $port]
  }
  set pins {}
  foreach {line name slew} [regexp -all -inline -line $pattern $misses] {
    lappend pins $name
  }
  puts "eco slew misses at $scene: $pins"
  return [list slew_misses_$scene [llength $pins] slew_worst_${scene}_ns [format %.3f $signal_slew] \
    slew_worst_clock_${scene}_ns [format %.3f $clock_slew] slew_pins $pins slew_watched_${scene}_ns [format %.3f $watched_slew]]
}

set before_figures [concat [slew_figures {}] [timing_figures]]
set watched [dict get $before_figures slew_pins]
puts "eco before: $before_figures"

# slew repair
# The fill goes, decap cells too, to give new and larger cells room. Every placed cell is
# locked first, since the repair otherwise pushes neighbours aside to seat its buffers.
remove_fillers
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]] && [[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
  }
}
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
foreach {port value} $functional_case {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $eco_slew_margin
foreach {port value} $functional_case {
  set_case_analysis $value [get_ports $port]
}

# clock pins and tree nets
# The tree is built to 0.22 ns edges at ss on estimated wires, and a leaf whose registers lie far
# apart can miss that once routed: in the derivative one leaf buffer gave two registers 0.244 ns
# edges at ss and 144 ps at tt. The slew repair leaves clock nets alone, and a clkbuf_1 of the
# derivative's tree drove a net to 0.52 ns, over the 0.5 ns limit. Every tree driver whose
# register clock pins see more than eco_clock_pin_slew, or whose tree loads see more than
# eco_clock_net_slew, takes the next size of its kind. This is done ahead of the hold repair,
# which then sees the earlier edges.
proc slew_at {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc driver_of {pin} {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  return [get_full_name [get_cells -of_objects $driver]]
}
set clock_drivers {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction==input"] {
  if {[get_property $pin is_clock] && [slew_at $pin] > $eco_clock_pin_slew} {
    dict set clock_drivers [driver_of $pin] 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {[slew_at $pin] > $eco_clock_net_slew} {
        dict set clock_drivers [driver_of $pin] 1
      }
    }
  }
}
foreach name [dict keys $clock_drivers] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set kind [expr {[string match *clkinv* $master] ? $clock_inverters : $clock_buffers}]
  set size [lsearch $kind $master]
  if {$size >= 0 && $size < [llength $kind] - 1} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $kind [incr size]]]
    puts "eco clock driver $name now [lindex $kind $size]"
  }
}

# setup and hold on the repaired nets
# Only a miss calls for timing repair, so that the patch stays as small as the slew repair.
set repaired_figures [concat [slew_figures $watched] [timing_figures]]
puts "eco after slew repair: $repaired_figures"
foreach corner $corners {
  if {[dict get $repaired_figures setup_slack_${corner}_ns] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    break
  }
}
# Hold repair here pads every end that meets hold narrowly as well, which added 2,300 buffers for
# 19 ends that missed. Each end under the margin gets one plain buffer in front of its pin
# instead, where setup has room for it.
proc hold_ends_under {margin} {
  set short {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $margin} {
      lappend short $pin
    }
  }
  return $short
}
proc buffer_hold_ends {pins} {
  global block hold_prefix hold_cells eco_hold_setup_room hold_index
  set dbu [$block getDbUnitsPerMicron]
  foreach pin $pins {
    if {[get_property $pin slack_max] < $eco_hold_setup_room} {
      puts "eco hold [get_full_name $pin] left, setup [format %.3f [get_property $pin slack_max]] ns"
      continue
    }
    set name $hold_prefix[incr hold_index]
    lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
    insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set hold_index 0
foreach name [dict keys $before] {
  if {[regexp "^${hold_prefix}(\\d+)" $name -> number]} {
    set hold_index [expr {max($hold_index, $number)}]
  }
}
set hold_short [hold_ends_under $eco_hold_margin]
puts "eco hold: [llength $hold_short] ends under [format %.3f $eco_hold_margin] ns"
buffer_hold_ends $hold_short

# placement of new and resized cells, and the wires of the nets they touch
# Changed cells are those added, resized or moved since the cells were recorded.
proc place_changes {before locked} {
  foreach inst $locked {
    if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr ::added
    } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr ::resized
    }
    lappend changed $inst
  }
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach inst $changed {
    dict set ::changed_cells [$inst getName] [[$inst getMaster] getName]
  }
  foreach name [dict keys $touched] {
    dict set ::touched_nets $name 1
  }
  global_route -end_incremental
}

proc route_violations {report} {
  set violations 0
  if {[file exists $report]} {
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  return $violations
}

# detailed route, then antennas
# Rerouted nets can break the antenna rules again, so each repair is routed once more.
proc route_changes {} {
  set out $::out
  file delete $out/7_eco_drc.rpt
  detailed_route -output_drc $out/7_eco_drc.rpt -droute_end_iter $::route_end_iteration -verbose 1
  set violations [route_violations $out/7_eco_drc.rpt]
  if {$violations} {
    write_db $out/7_eco_rejected.odb
    error "eco: $violations violations after detailed route, see $out/7_eco_drc.rpt"
  }
  set antenna_nets [check_antennas -report_file $out/7_eco_antenna.rpt]
  for {set round 0} {$antenna_nets && $round < $::eco_antenna_rounds} {incr round} {
    repair_antennas $::antenna_diode -ratio_margin $::antenna_ratio_margin
    file delete $out/7_eco_drc.rpt
    detailed_route -output_drc $out/7_eco_drc.rpt -droute_end_iter $::route_end_iteration -verbose 1
    set violations [route_violations $out/7_eco_drc.rpt]
    if {$violations} {
      write_db $out/7_eco_rejected.odb
      error "eco: $violations violations after the antenna repair, see $out/7_eco_drc.rpt"
    }
    set antenna_nets [check_antennas -report_file $out/7_eco_antenna.rpt]
  }
  if {$antenna_nets} {
    write_db $out/7_eco_rejected.odb
    error "eco: $antenna_nets antenna nets after $::eco_antenna_rounds repairs, see $out/7_eco_antenna.rpt"
  }
  set ::antenna_nets $antenna_nets
  set ::violations $violations
}

proc extract_corners {stem} {
  foreach {corner rules} $::extraction_rules {
    extract_parasitics -ext_model_file $::env(FLOW_RCX_DIR)/rules.openrcx.sky130A.$rules.calibre
    write_spef $stem.$corner.spef
  }
  foreach corner $::corners {
    read_spef -corner $corner $stem.$corner.spef
  }
}

set added 0
set resized 0
set changed_cells [dict create]
set touched_nets [dict create]
place_changes $before $locked
route_changes

# slew and hold on the new wires
# The rerouted nets can come out longer than the repair's estimate, and after the first repair
# a hold buffer's new wire reached 0.6 ns. The routed layout is extracted again, and pins still
# over the limit get another round of slew repair and routing, as do ends that miss hold there.
for {set round 1} {$round <= $eco_slew_rounds} {incr round} {
  extract_corners $out/7_eco_round
  set round_figures [slew_figures {}]
  set misses [dict get $round_figures slew_misses_[lindex $corners 0]]
  set hold_short [hold_ends_under $eco_round_hold_margin]
  puts "eco round $round: $misses slew misses, [llength $hold_short] hold ends under [format %.3f $eco_round_hold_margin] ns"
  if {$misses == 0 && [llength $hold_short] == 0} {
    break
  }
  set before {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  foreach {port value} $functional_case {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $eco_slew_margin
  foreach {port value} $functional_case {
    set_case_analysis $value [get_ports $port]
  }
  buffer_hold_ends $hold_short
  place_changes $before $locked
  route_changes
}
set changes [open $out/7_eco_changes.rpt w]
dict for {name master} $changed_cells {
  puts $changes "cell $name $master"
}
foreach name [dict keys $touched_nets] {
  puts $changes "net $name"
}
close $changes
file delete {*}[glob -nocomplain $out/7_eco_round.*.spef]

# fill
# Fill may abut the tie cells, as in the final stage, so their padding is taken off.
set_placement_padding -masters $tie_master -left 0 -right 0
filler_placement $fill_cells
global_connect
check_placement
file delete $out/7_eco_final_drc.rpt
detailed_route -check_only -output_drc $out/7_eco_final_drc.rpt
set violations [route_violations $out/7_eco_final_drc.rpt]
if {$violations} {
  write_db $out/7_eco_rejected.odb
  error "eco: $violations router violations after fill, see $out/7_eco_final_drc.rpt"
}

# checkpoint, netlist, parasitics
write_db $out/7_eco.odb
write_def $out/7_eco.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $out/7_eco.v
extract_corners $out/7_eco
read_sdc $::env(FLOW_SDC)

set slew [slew_figures $watched]
set figures [concat [area_figures] [list router_violations $violations antenna_nets $antenna_nets] \
  [timing_figures] [clock_figures eco] \
  [list slew_misses_slow [dict get $slew slew_misses_slow] slew_worst_slow_ns [dict get $slew slew_worst_slow_ns] \
    slew_worst_clock_slow_ns [dict get $slew slew_worst_clock_slow_ns] \
    slew_repaired_pins_slow_ns [dict get $slew slew_watched_slow_ns] \
    slew_misses_before [dict get $before_figures slew_misses_slow] \
    slew_worst_before_ns [dict get $before_figures slew_worst_slow_ns] \
    parasitics $parasitics added_cells $added resized_cells $resized \
    moved_cells [expr {[dict size $changed_cells] - $added - $resized}] rerouted_nets [dict size $touched_nets] \
    slew_repair_rounds [expr {$round - 1}]]]
write_figures 7_eco $figures
