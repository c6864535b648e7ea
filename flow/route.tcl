source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]
source [file join [file dirname [info script]] growth.tcl]
set_thread_count $thread_count
set out $::env(FLOW_DIR)
set stage $::env(FLOW_ROUTE_STAGE)

if {$stage eq "global"} {
  read_db $out/4_cts.odb
} else {
  read_db $out/5_1_global.odb
}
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

# The port budgets count from the register nearest the mean clock arrival, which is
# chosen when the constraints are read, so the wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

if {$stage eq "global"} {
  # global route
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $route_congestion_iterations -verbose
  estimate_parasitics -global_routing
  read_sdc $::env(FLOW_SDC)
  puts "global before repair: [timing_figures]"

  # slew, load, setup and hold on global routes
  # The scan controls' case analysis is lifted for the design repair, as at the tree.
  if {$route_timing_repair} {
    global_route -start_incremental
    foreach {port value} $functional_case {
      unset_case_analysis [get_ports $port]
    }
    repair_design -slew_margin $repair_slew_margin
    foreach {port value} $functional_case {
      set_case_analysis $value [get_ports $port]
    }
    detailed_placement
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    set barred [get_lib_cells $hold_barred_cells]
    set_dont_use $barred
    set before {}
    set hold_index 0
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
      if {[regexp "^${hold_prefix}(\\d+)\$" [$inst getName] -> number]} {
        set hold_index [expr {max($hold_index, $number)}]
      }
    }
    repair_timing -hold -hold_margin $route_hold_margin
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]] && [[$inst getMaster] getName] in $hold_cells} {
        $inst rename $hold_prefix[incr hold_index]
      }
    }
    unset_dont_use $barred
    set_dont_use $dont_use_cells

    # port buffers
    # The design repair leaves the buffers at the ports and the nets into them as they are.
    # Where a port or its buffer's input gets too slow an edge, its driver takes the next
    # size up.
    proc next_size {master} {
      if {![regexp {^(.*)_(\d+)$} $master -> stem size]} {
        return {}
      }
      set larger {}
      foreach library [[ord::get_db] getLibs] {
        foreach other [$library getMasters] {
          if {[regexp "^${stem}_(\\d+)\$" [$other getName] -> other_size] && $other_size > $size
              && [$other getName] ni $::dont_use_cells} {
            lappend larger [list $other_size [$other getName]]
          }
        }
      }
      return [lindex [lsort -integer -index 0 $larger] 0 1]
    }
    foreach {port value} $functional_case {
      unset_case_analysis [get_ports $port]
    }
    set slew_aim [expr {$port_slew_limit * (1 - $repair_slew_margin / 100.0)}]
    foreach port [all_outputs] {
      set buffer_net [[$block findBTerm [get_full_name $port]] getNet]
      set driver [$buffer_net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set input [[$driver getInst] getFirstInput]
      foreach {pin net} [list $port $buffer_net [sta::db_to_sta_pin $input] [$input getNet]] {
        set cell [[$net getFirstOutput] getInst]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        while {$slew > $slew_aim && [set master [next_size [[$cell getMaster] getName]]] ne ""} {
          $cell swapMaster [[ord::get_db] findMaster $master]
          puts [format "global %s gave %s a %.3f ns edge, now as %s" [$cell getName] [get_full_name $pin] $slew $master]
          set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
      }
    }
    foreach {port value} $functional_case {
      set_case_analysis $value [get_ports $port]
    }
    detailed_placement
    global_route -end_incremental
  }

  # antennas
  # The SRAM views that the design was read with give every input pin a gate area, so
  # nets into the macros are checked too.
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin

  # The diodes load their nets, which the design repair looks at once more.
  global_route -start_incremental
  foreach {port value} $functional_case {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $repair_slew_margin
  foreach {port value} $functional_case {
    set_case_analysis $value [get_ports $port]
  }
  detailed_placement
  global_route -end_incremental
  check_placement

  # final routes, and the gcell edges that they overfill
  # The router reports every edge that it counts as congested, some with no more routes
  # than tracks. Only edges with more routes than tracks count as overflow.
  file delete $out/5_1_global_congestion.rpt
  global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out/5_1_global_congestion.rpt
  set overflow 0
  set congested 0
  if {[file exists $out/5_1_global_congestion.rpt]} {
    set congestion [open $out/5_1_global_congestion.rpt]
    foreach {line capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $congestion]] {
      incr congested
      if {$usage > $capacity} {
        incr overflow
      }
    }
    close $congestion
  }
  set antenna_nets [check_antennas -report_file $out/5_1_global_antenna.rpt]
  estimate_parasitics -global_routing
  set figures [concat [area_figures] [list overflow_edges $overflow congested_edges $congested antenna_nets $antenna_nets] \
    [timing_figures] [clock_figures route]]
  write_figures 5_1_global $figures

  # Detailed routing starts only from routes without overflow and near timing closure. A
  # global route that misses is kept under another name for a look.
  set setup_slack [dict get $figures setup_slack_[lindex $corners 0]_ns]
  if {$overflow || $setup_slack < $route_setup_floor} {
    write_db $out/5_1_global_rejected.odb
    error "global route: $overflow overflowing gcell edges, setup slack $setup_slack ns"
  }
  write_db $out/5_1_global.odb
} else {
  # detailed route
  file delete $out/5_route_drc.rpt
  detailed_route -output_drc $out/5_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set violations 0
  if {[file exists $out/5_route_drc.rpt]} {
    set report [open $out/5_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  set antenna_nets [check_antennas -report_file $out/5_route_antenna.rpt]
  if {$violations} {
    write_db $out/5_route_rejected.odb
    error "detailed route: $violations violations, see $out/5_route_drc.rpt"
  }
  write_db $out/5_route.odb
  write_def $out/5_route.def

  # timing on extracted wires, after the checkpoint
  foreach {corner rules} $extraction_rules {
    if {$corner in $corners} {
      extract_parasitics -ext_model_file $::env(FLOW_RCX_DIR)/rules.openrcx.sky130A.$rules.calibre
      write_spef $out/5_route.$corner.spef
    }
  }
  foreach corner $corners {
    read_spef -corner $corner $out/5_route.$corner.spef
  }
  read_sdc $::env(FLOW_SDC)
  set figures [concat [area_figures] [list router_violations $violations antenna_nets $antenna_nets] \
    [timing_figures] [clock_figures route]]
  write_figures 5_route $figures
}
