source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]
source [file join [file dirname [info script]] growth.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
set_thread_count $thread_count
set out $::env(FLOW_DIR)

read_db $out/7_eco.odb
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
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# nets of the base that the change joins, found by their function
source $::env(FLOW_CHANGE_NETS)

# the base as it stands, to prove afterwards that no cell moved or changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "change: no net $name in the base"
  }
  return $net
}

# a register by its name as synthesis gave it, with the suffix that names its kind
proc find_register {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] == 0 && [regexp {^(\$|$)} [string range $name [string length $prefix] end]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "change: register $prefix matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "change: [$inst getName]/$pin is open"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# registers that the change joins
set status_4 [find_register u_regfile.irq_status\[4\]]
set enable_4 [find_register u_regfile.irq_enable\[4\]]
set pending [find_register u_regfile.irq_pending]
set response {}
foreach bit {0 1 5} {
  dict set response $bit [find_register u_bridge_tdc.held_rdata\[$bit\]]
}
# spares by cluster
set spares [dict create]
set cluster_centres [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_(\\w+)_(\\d+)\$" [$inst getName] -> cluster kind index]} {
    if {$kind eq [regsub {^sky130_fd_sc_hd__} $tie_master {}]} continue
    set output [$inst getFirstOutput]
    if {[$output getNet] ne "NULL"} continue
    dict lappend spares $cluster $inst
    lassign [centre $inst] x y
    dict lappend cluster_centres $cluster [list $x $y]
  }
}
set centres [dict create]
dict for {cluster points} $cluster_centres {
  set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
  set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
  dict set centres $cluster [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# clusters by distance from the register that a gate serves
proc clusters_near {inst} {
  lassign [centre $inst] x y
  set distances {}
  dict for {cluster point} $::centres {
    lappend distances $cluster [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
  }
  dict keys [lsort -real -index 1 -stride 2 $distances]
}

# The gates of one function come from one cluster, the nearest that has them all, so that
# their wires stay inside it. A spare's inputs leave the tie net, and it loses the protection
# that kept repair away from it.
set used {}
set group_cluster {}
proc free_kinds {cluster} {
  set kinds {}
  foreach inst [dict get $::spares $cluster] {
    if {[lsearch -exact $::used $inst] < 0} {
      lappend kinds [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    }
  }
  return $kinds
}
proc begin_group {kinds near} {
  foreach cluster [clusters_near $near] {
    set free [free_kinds $cluster]
    set fits 1
    foreach kind $kinds {
      set index [lsearch -exact $free $kind]
      if {$index < 0} {
        set fits 0
        break
      }
      set free [lreplace $free $index $index]
    }
    if {$fits} {
      set ::group_cluster $cluster
      return $cluster
    }
  }
  error "change: no cluster holds $kinds"
}
proc take_spare {kind near} {
  set clusters [clusters_near $near]
  if {$::group_cluster ne ""} {
    set clusters [linsert $clusters 0 $::group_cluster]
  }
  foreach cluster $clusters {
    foreach inst [dict get $::spares $cluster] {
      if {[lsearch -exact $::used $inst] >= 0} continue
      if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$kind"} continue
      lappend ::used $inst
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        $net setDoNotTouch 0
        dict set ::touched [$net getName] $net
        $iterm disconnect
      }
      return $inst
    }
  }
  error "change: no spare $kind left"
}

# one new gate: its inputs on nets, its output on a new net
set gate_count 0
proc gate {kind inputs near} {
  set inst [take_spare $kind $near]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] $net
  }
  set output [$inst getFirstOutput]
  set net [odb::dbNet_create $::block change_net_[incr ::gate_count]]
  $output connect $net
  dict set ::touched [$net getName] $net
  return $net
}

proc move_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  dict set ::touched [$old getName] $old
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

# Of the nets that compute a function, the one driven nearest the register that the gate serves
# is taken, through a spare inverter where it has the other polarity.
set polarity_cost 150.0
proc nearest_match {name near {wanted ""}} {
  lassign [centre $near] x y
  set best {}
  set best_distance Inf
  foreach match $::eco_nets($name) {
    lassign $match net_name polarity
    set net [find_net $net_name]
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} continue
    lassign [centre $driver] dx dy
    # the other polarity costs an inverter, worth about this much wire
    set distance [expr {hypot($dx - $x, $dy - $y) + ($wanted ne "" && $polarity != $wanted ? $::polarity_cost : 0)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $net $polarity]
    }
  }
  if {$best eq ""} {
    error "change: no driven net computes $name"
  }
  return $best
}
proc inverters_for {names near} {
  set kinds {}
  foreach {name polarity} $names {
    if {[lindex [nearest_match $name $near $polarity] 1] != $polarity} {
      lappend kinds inv_1
    }
  }
  return $kinds
}
proc found_net {name polarity near} {
  lassign [nearest_match $name $near $polarity] net found
  if {$found == $polarity} {
    return $net
  }
  return [gate inv_1 [list A $net] $near]
}

set touched [dict create]
global_route -start_incremental

# release 1.2
# The register file's registers and the address decodes of its read multiplexer stand in one
# place, beside one cluster, and the response register of bit 5 about 190 um west, beside
# another. The new registers, their logic and their read terms take the first cluster. Only the
# read terms cross to the second, through a buffer, since an inverter's edge reached 0.64 ns on
# that wire, and taps on the decodes from the far cluster slowed their drivers' edges to 0.7 ns.
set status_q [odb::dbNet_create $block u_regfile.irq_status_5]
set enable_q [odb::dbNet_create $block u_regfile.irq_enable_5]
dict set touched [$status_q getName] $status_q
dict set touched [$enable_q getName] $enable_q
set reset [pin_net $status_4 RESET_B]
dict set touched [$reset getName] $reset
set response_5 [dict get $response 5]

set register_uses {write_data_5 0 irq_status_write 0 trig_ignored 1 irq_enable_write 0 status_select 1 enable_select 1}
set register_side [begin_group [concat sdfrtp_1 sdfrtp_1 o21ai_1 xor2_1 nand2_1 nand2_1 mux2_1 and2_1 or2_1 \
  inv_1 inv_1 nor2_1 a21oi_1 buf_2 [inverters_for $register_uses $status_4]] $status_4]
set register_high [find_net ${spare_prefix}${register_side}_high]

# IRQ_STATUS[5]: set by an ignored trigger, cleared by a write of 1, reset with the other bits
set status_flop [take_spare sdfrtp_1 $status_4]
[$status_flop findITerm Q] connect $status_q
set write_data_low [found_net write_data_5 0 $status_4]
set kept [gate o21ai_1 [list A1 [found_net irq_status_write 0 $status_4] A2 $write_data_low B1 $status_q] $status_4]
set ignored_low [gate xor2_1 [list A [found_net trig_ignored 1 $status_4] B $register_high] $status_4]
set status_d [gate nand2_1 [list A $ignored_low B $kept] $status_4]
[$status_flop findITerm D] connect $status_d
[$status_flop findITerm RESET_B] connect $reset

# IRQ_ENABLE[5]: the hold path is selected while the write strobe is low
set enable_flop [take_spare sdfrtp_1 $status_4]
[$enable_flop findITerm Q] connect $enable_q
set write_data [gate nand2_1 [list A $write_data_low B $write_data_low] $status_4]
set enable_d [gate mux2_1 [list A0 $write_data A1 $enable_q S [found_net irq_enable_write 0 $status_4]] $status_4]
[$enable_flop findITerm D] connect $enable_d
[$enable_flop findITerm RESET_B] connect $reset

# irq: the new bit joins the others ahead of the pending register
set pending_term [gate and2_1 [list A $status_q B $enable_q] $pending]
move_input $pending D [gate or2_1 [list A [pin_net $pending D] B $pending_term] $pending]

# read terms of bit 5, low while either register is read with its bit set
set enable_low [gate inv_1 [list A $enable_q] $status_4]
set enable_select_low [gate inv_1 [list A [found_net enable_select 1 $status_4]] $status_4]
set enable_term [gate nor2_1 [list A $enable_select_low B $enable_low] $status_4]
set terms_low [gate a21oi_1 [list A1 [found_net status_select 1 $status_4] A2 $status_q B1 $enable_term] $status_4]
set terms_far_low [gate buf_2 [list A $terms_low] $status_4]

# read data bit 5: the terms under the read strobe
# The response register's input gate is a weak o22ai beside it, and a wire from it to a cluster
# and back would slow its edge by half a nanosecond. The terms instead clear its inverted
# register-data input, whose driver is strong, so the register data reads 1 with them.
set data_gate [[pin_net $response_5 D] getFirstDriverInst]
if {![string match sky130_fd_sc_hd__o22ai_* [[$data_gate getMaster] getName]]} {
  error "change: [$data_gate getName] ahead of read data bit 5 is no o22ai"
}
begin_group [concat inv_1 or2_1 and2_1 [inverters_for {register_read 1} $response_5]] $response_5
set read_strobe_low [gate inv_1 [list A [found_net register_read 1 $response_5]] $response_5]
set read_terms_low [gate or2_1 [list A $read_strobe_low B $terms_far_low] $response_5]
move_input $data_gate A2 [gate and2_1 [list A [pin_net $data_gate A2] B $read_terms_low] $response_5]

# ID version 2: bit 1 set and bit 0 cleared while ID is read, from one tap on the read select
set response_0 [dict get $response 0]
set response_1 [dict get $response 1]
begin_group {or2_1 and2_1 inv_1} $response_0
set id_select [found_net id_read 1 $response_0]
move_input $response_1 D [gate or2_1 [list A [pin_net $response_1 D] B $id_select] $response_1]
move_input $response_0 D [gate and2_1 [list A [pin_net $response_0 D] B [gate inv_1 [list A $id_select] $response_0]] $response_0]

# scan: each new register joins the chain of the nearest functional register ahead of it
set chain_file [open $out/scan_chains.txt]
set chain_rows [split [string trimright [read $chain_file] \n] \n]
close $chain_file
set chain_header [lindex $chain_rows 0]
set chain_rows [lrange $chain_rows 1 end]
proc splice {spare} {
  global chain_rows block
  lassign [centre $spare] x y
  set best {}
  set best_distance Inf
  foreach row $chain_rows {
    lassign [split $row \t] chain scan_in scan_out position kind name cell clock edge bit
    if {$kind ne "flop" || $clock ne $::spare_clock_port || $edge ne "rise"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "change: chain register $name not in the layout"
    }
    lassign [centre $inst] fx fy
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
      set best_name $name
    }
  }
  set data [[$best findITerm SCD] getNet]
  set enable [[$best findITerm SCE] getNet]
  [$spare findITerm SCD] connect $data
  [$spare findITerm SCE] connect $enable
  dict set ::touched [$data getName] $data
  dict set ::touched [$enable getName] $enable
  move_input $best SCD [[$spare findITerm Q] getNet]

  # the chain description gains the spare ahead of that register, and each chain is numbered again
  set rows {}
  foreach row $chain_rows {
    set fields [split $row \t]
    # the description names registers as the stitching wrote them, without the database's escapes
    if {[lindex $fields 5] eq $best_name} {
      lappend rows [join [lreplace $fields 5 6 [$spare getName] [[$spare getMaster] getName]] \t]
    }
    lappend rows $row
  }
  set numbered {}
  set positions [dict create]
  set flops [dict create]
  foreach row $rows {
    set fields [split $row \t]
    set chain [lindex $fields 0]
    dict incr positions $chain
    set fields [lreplace $fields 3 3 [expr {[dict get $positions $chain] - 1}]]
    if {[lindex $fields 4] eq "flop"} {
      dict incr flops $chain
      set fields [lreplace $fields 9 9 [expr {[dict get $flops $chain] - 1}]]
    }
    lappend numbered [join $fields \t]
  }
  set rows $numbered
  if {[llength [lsearch -all -glob $rows "*\t[$spare getName]\t*"]] != 1} {
    error "change: [$spare getName] did not join the chain description ahead of $best_name"
  }
  set chain_rows $rows
  return [list $best_name $best_distance]
}
foreach spare [list $status_flop $enable_flop] {
  lassign [splice $spare] follower distance
  puts [format "change scan %s spliced ahead of %s, %.0f um" [$spare getName] $follower $distance]
}
set chain_file [open $out/8_change_scan_chains.txt w]
puts $chain_file [join [concat [list $chain_header] $chain_rows] \n]
close $chain_file

# only the spares and the touched nets change
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "change: $name was added"
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "change: $name was moved or resized"
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "change: cells were removed"
}

# new wires on the touched nets alone
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

proc route_violations {report} {
  set violations 0
  if {[file exists $report]} {
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  return $violations
}
file delete $out/8_change_drc.rpt
# A router that cures antenna faults itself must do it in metal alone here, since a diode would be
# a new cell. The hook gives the router's own option for that.
set change_route_options {}
if {[info exists ::env(FLOW_CHANGE_HOOK)]} {
  source $::env(FLOW_CHANGE_HOOK)
}
detailed_route -output_drc $out/8_change_drc.rpt -droute_end_iter $route_end_iteration -verbose 1 {*}$change_route_options
set violations [route_violations $out/8_change_drc.rpt]
set antenna_nets [check_antennas -report_file $out/8_change_antenna.rpt]
if {$violations || $antenna_nets} {
  write_db $out/8_change_rejected.odb
  error "change: $violations router violations and $antenna_nets antenna nets, see $out/8_change_drc.rpt"
}
global_connect

# the same check after routing, since the router may not move a cell either
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "change: [$inst getName] was moved by the router"
  }
}

# record of the change
set record [open $out/8_change_cells.rpt w]
foreach inst $used {
  regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> cluster
  lassign [centre $inst] x y
  puts $record [format "cell %s %s cluster %s at %.1f %.1f" [$inst getName] [[$inst getMaster] getName] $cluster $x $y]
}
set wire_um 0.0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set length 0.0
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
  }
  set wire_um [expr {$wire_um + $length}]
  puts $record [format "net %s %.1f um" $name $length]
}
close $record

# checkpoint, netlist, parasitics
write_db $out/8_change.odb
write_def $out/8_change.def
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $out/8_change.v
foreach {corner rules} $extraction_rules {
  extract_parasitics -ext_model_file $::env(FLOW_RCX_DIR)/rules.openrcx.sky130A.$rules.calibre
  write_spef $out/8_change.$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/8_change.$corner.spef
}
read_sdc $::env(FLOW_SDC)

set figures [concat [area_figures] [list router_violations $violations antenna_nets $antenna_nets] \
  [timing_figures] [clock_figures change] \
  [list spare_cells_used [llength $used] rerouted_nets [dict size $touched] touched_wire_um [format %.1f $wire_um]]]
write_figures 8_change $figures
