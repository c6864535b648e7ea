# parasitics
# Sign-off's extraction is named by its corners. The flow's own files stand in where sign-off
# last read another layout.
set eco_parasitics {slow ss_100C_1v60 fast ff_n40C_1v95}

# slew repair
# A tenth of the slew limit in hand covers the new wires of the repaired nets. The repair
# leaves clock nets alone, and a few of the tree's top nets stay just under the limit.
set eco_slew_margin 10

# timing check
set eco_setup_margin 0.0
set eco_hold_margin 0.0

# detailed route
set eco_antenna_rounds 3

# rounds of slew repair on the routed wires
set eco_slew_rounds 2
