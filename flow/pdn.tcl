source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set out $::env(FLOW_DIR)

read_db $out/1_floorplan.odb

# supplies
set power_pins [list {^VPWR$} {^VPB$} "^[lindex $macro_supply_pins 0]\$"]
set ground_pins [list {^VGND$} {^VNB$} "^[lindex $macro_supply_pins 1]\$"]
foreach pattern $power_pins {
  add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern $pattern -power
}
foreach pattern $ground_pins {
  add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern $pattern -ground
}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# An upright SRAM's ring sides run east-west. The met5 pitch puts a power strap on the lower
# power side and a ground strap on the upper ground side of each, 24.5 pitches apart.
if {$arrangement eq "columns"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      set side [expr {[[$inst getBBox] yMin] / double($dbu) + $upright_power_side}]
      break
    }
  }
  set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set met5_strap_offset [expr {fmod($side - $core_y - $met5_strap_pitch / 2 + 10 * $met5_strap_pitch, $met5_strap_pitch)}]
}

# core grid, with block pins on every met5 strap
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset $met4_strap_offset
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset $met5_strap_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The core's met5 straps run on over the SRAMs and drop onto the met4 sides of their supply
# rings.
define_pdn_grid -name sram -macro -cells [list $table_master $bank_master] \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_db $out/2_pdn.odb
write_def $out/2_pdn.def
