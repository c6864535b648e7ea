# laypnr estimates wires from set_wire_rc and set_layer_rc alone unless it has the
# extraction rules, and then foretells the extraction that sign-off makes. The clock tree
# is balanced on these estimates, so the slow corner's rules are read here.
if {[info commands set_extraction_rules_file] ne ""} {
  set_extraction_rules_file $::env(FLOW_RCX_DIR)/rules.openrcx.sky130A.max.calibre
}
