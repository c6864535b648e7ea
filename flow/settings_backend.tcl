# clock tree
set clock_port tdc_clk
set test_clock_port pclk
set trunk_cell sky130_fd_sc_hd__clkinv_16
set branch_cell sky130_fd_sc_hd__clkinv_16
set trunk_spacing 2000.0
# A branch wire of 1.7 mm to bank 3 came out of routing 0.06 ns later at its end than the tree
# step estimated, where those of 1.1 mm came within 0.025 ns, so no branch wire is longer
# than this.
set branch_spacing 1200.0
set branch_start_offset 60.0
set macro_clearance 12.0
set sram_clock_pins {clk0 clk1}
set clock_gate_input CLK
set clock_gate_output GCLK
# each SRAM clock pin's gate, held at this size
set sram_gate_cell sky130_fd_sc_hd__sdlclkp_4
set capture_ports {ip_*}
set west_parts 4
set column_bottom_region 1
set tree_max_skew 0.15
set tree_balance_period 10.0
# 0.22 ns at the slow corner keeps every register clock pin under 150 ps at the typical
# one, where 0.25 left a hundred just over.
set tree_max_slew 0.22
set tree_barred_cells {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__inv_* */sky130_fd_sc_hd__bufbuf_* */sky130_fd_sc_hd__bufinv_*}
# Drive strengths that the tree builder may use. With clkbuf_1 and clkbuf_2 at the leaves the
# routed arrivals of the table branches came out 0.07 to 0.08 ns later than estimated, since a
# weak cell turns the few fF that routing adds into tens of ps, and the skew was 0.503 ns. With
# drive 4 and up it was 0.342 ns and those branches came within 0.012 ns.
set tree_drives {4 8 16}
set gated_cluster_size 40
set gated_small_sinks 16
# The west capture registers take the interpolator buses with a minimum input delay of 0
# from the mean arrival. Aiming them this much before the other branches spares hold buffers.
# At 0.25 ns the spread inside the west branches took the skew to 0.61 ns once the SRAM pins had
# gates. At 0.2 ns the netlist mapped for 8 ns had 0.66 ns of skew at sign-off, the west
# registers setting its early end, and at 0.1 ns it had 0.39 ns with 1.5% of hold buffers.
# The lead is taken from the mean of the other branches, which ends below their aim. Against
# that mean and with the drive 4 trees, 0.09 ns came with 1.7% of hold buffers and 0.13 ns
# with 1.25%.
set west_lead 0.13
set pad_cell sky130_fd_sc_hd__clkbuf_16
# A region more than this short of its aim gets a pad, and the sizes close the rest. At half a
# pad, a branch of the spare-cell base stayed 0.13 ns early and set the skew.
set pad_threshold 0.1
# a second round of pads and sizes where the latest branch ended past the aim by more than this
set balance_rounds 2
set balance_tolerance 0.02
set tap_driver_cells {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
set branch_max_slew 0.4

# timing repair after the tree
# A fifth of the slew limit in hand covers the wires that extraction finds longer, some by
# as much as that.
set repair_slew_margin 20
set setup_margin 0.05
# With none, fast-corner hold came out at 14 to 22 ps at sign-off; 30 ps here left 19 ps after
# routing in the flow's own figure, for 0.06% more hold buffers.
set hold_margin 0.03
# The router pads hold paths that meet their check narrowly, against coupling that the
# sign-off timing does not model. A margin just under zero on global routes leaves that
# out, which kept the hold buffers under 2% of the cell area.
set route_hold_margin -0.001
set hold_prefix hold_
set hold_cells {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12}
set hold_barred_cells {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkinv_* */sky130_fd_sc_hd__bufbuf_* */sky130_fd_sc_hd__inv_*}

# global route
# At 0.45, 0.35, 0.2 and 0.1 the first trial overflowed on met2 in the west band and beside
# the bank 1 row, with every layer under a third used. Less taken off met2 cleared it. One
# horizontal tile above the first central table stayed one track short at 0.2 off met1, and
# at 0.1 it had the track. With the spare clusters, single horizontal tiles in the central band
# and beside the north table stayed one track short at 0.1 off met1 and met3 in turn, and with
# 0.05 off both they had their tracks. Taking nothing off met3 alone left one short.
set layer_adjustments {met1 0.05 met2 0.1 met3 0.05 met4 0.0}
# With the readout's port group held at its pins and the SRAM port gates held at size, one
# horizontal tile in the central band above a table was a track short in the routing step's
# global route, where met1 is taken by the cells and met3 carries the tracks. The routing step
# takes nothing off met3, and the tree step keeps the figures above.
set route_layer_adjustments {met1 0.05 met2 0.1 met3 0.0 met4 0.0}
set route_congestion_iterations 100
set route_timing_repair 1
set route_setup_floor -0.1
set port_slew_limit 0.5
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30

# detailed route
set route_end_iteration 64

# fill, netlist, extraction
set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set physical_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1}
set extraction_rules {slow max fast min typical nom}

# stage figures
proc arrival_window {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp "\\($::clock_port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Late insertion delay at every register and SRAM clock pin of the main clock, the least
# and the most, and their spread, by corner.
proc clock_figures {stage} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock $::clock_port -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name $::sram_clock_pins {
        lappend macro_pins [sta::db_to_sta_pin [$inst findITerm $name]]
      }
    }
  }
  set figures {}
  foreach corner $::corners {
    set low 1e9
    set high -1e9
    foreach group {registers srams} members [list $pins $macro_pins] {
      set times {}
      foreach pin $members {
        set window [arrival_window $pin $corner]
        if {$window eq ""} {
          error "$stage: [get_full_name $pin] has no arrival of $::clock_port at $corner"
        }
        lappend times [lindex $window 1]
      }
      set group_low [tcl::mathfunc::min {*}$times]
      set group_high [tcl::mathfunc::max {*}$times]
      dict set figures ${group}_insertion_min_${corner}_ns [format %.3f $group_low]
      dict set figures ${group}_insertion_max_${corner}_ns [format %.3f $group_high]
      set low [expr {min($low, $group_low)}]
      set high [expr {max($high, $group_high)}]
    }
    dict set figures clock_skew_${corner}_ns [format %.3f [expr {$high - $low}]]
  }
  return $figures
}

proc timing_figures {} {
  set figures {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    dict set figures setup_slack_${corner}_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
    dict set figures setup_tns_${corner}_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    dict set figures hold_slack_${corner}_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    dict set figures hold_tns_${corner}_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  return $figures
}

# standard-cell area without taps, fill and decap, and the share of it in hold buffers
proc area_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set hold_count 0
  set hold_area 0.0
  set clock_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name eq $::tap_master || [string match *__decap_* $name] || [string match *__fill_* $name]} {
      continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match $::hold_prefix* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $size}]
    }
    if {[string match clock_* [$inst getName]] || [string match clkbuf_* [$inst getName]] || [string match clkinv_* [$inst getName]]} {
      incr clock_count
    }
  }
  return [concat [list cells $cells cell_area_um2 [format %.1f $area] clock_cells $clock_count hold_buffers $hold_count \
    hold_area_um2 [format %.1f $hold_area] hold_area_share [format %.4f [expr {$hold_area / $area}]]] [growth_figures]]
}

proc write_figures {stage figures} {
  set record [open $::env(FLOW_DIR)/$stage.rpt w]
  foreach {key value} $figures {
    puts $record "$key $value"
    puts [format "%s %-34s %s" [regsub {^[0-9_]+} $stage {}] $key $value]
  }
  close $record
}

# a level's own backend settings, then a trial run's file
set level_backend_settings [file join [file dirname [info script]] settings_backend_$design_top.tcl]
if {[file exists $level_backend_settings]} {
  source $level_backend_settings
}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
