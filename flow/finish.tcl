source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]
source [file join [file dirname [info script]] growth.tcl]
set_thread_count $thread_count
set out $::env(FLOW_DIR)

proc rules_file {corner} {
  return $::env(FLOW_RCX_DIR)/rules.openrcx.sky130A.[dict get $::extraction_rules $corner].calibre
}

if {![info exists ::env(FLOW_VIEW)]} {
  read_db $out/5_route.odb
  define_corners {*}$corners
  foreach corner $corners library [list $::env(FLOW_LIB_SLOW) $::env(FLOW_LIB_FAST)] {
    read_liberty -corner $corner $library
    foreach macro_library $::env(FLOW_MACRO_LIBS) {
      read_liberty -corner $corner $macro_library
    }
  }
  source $::env(FLOW_PLATFORM)/setRC.tcl
  set block [ord::get_db_block]

  # fill
  filler_placement $fill_cells
  global_connect
  check_placement
  detailed_route -check_only -output_drc $out/6_final_drc.rpt
  set violations 0
  if {[file exists $out/6_final_drc.rpt]} {
    set report [open $out/6_final_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  set antenna_nets [check_antennas -report_file $out/6_final_antenna.rpt]
  if {$violations} {
    error "finish: $violations router violations after fill, see $out/6_final_drc.rpt"
  }

  # final checkpoint, before any extraction
  write_db $out/6_final.odb
  write_def $out/6_final.def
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
  write_verilog -remove_cells $physical $out/6_final.v

  # parasitics at each corner
  foreach corner [dict keys $extraction_rules] {
    extract_parasitics -ext_model_file [rules_file $corner]
    write_spef $out/6_final.$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $out/6_final.$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  write_sdc $out/6_final.sdc

  set figures [concat [area_figures] [list router_violations $violations antenna_nets $antenna_nets] \
    [timing_figures] [clock_figures final]]
  write_figures 6_final $figures
} elseif {$::env(FLOW_VIEW) eq "lef"} {
  read_db $out/$::env(FLOW_VIEW_STAGE).odb
  source [file join [file dirname [info script]] abstract_lef.tcl]
} else {
  # timing view of one corner
  # Each corner is written in a session of its own, since a timing model written with several
  # corners loaded takes the slow corner's clock-to-output at the fast one too.
  set corner $::env(FLOW_VIEW)
  read_db $out/$::env(FLOW_VIEW_STAGE).odb
  define_corners $corner
  read_liberty -corner $corner $::env(FLOW_LIB_[string toupper $corner])
  foreach macro_library $::env(FLOW_MACRO_LIBS) {
    read_liberty -corner $corner $macro_library
  }
  read_spef -corner $corner $::env(FLOW_VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_VIEW_SDC)
  write_timing_model -corner $corner -library_name [file rootname [file tail $::env(FLOW_VIEW_FILE)]] \
    -cell_name $design_top $::env(FLOW_VIEW_FILE)
}
