# parasitics
# Sign-off's extraction is named by its corners. The flow's own files stand in where sign-off
# last read another layout.
set eco_parasitics {slow ss_100C_1v60 fast ff_n40C_1v95}

# slew repair
# A tenth of the slew limit in hand covers the new wires of the repaired nets. The repair
# leaves clock nets alone, and a few of the tree's top nets stay just under the limit.
set eco_slew_margin 10

# clock pins
# The project holds clock pins to 140 ps at tt on the flow's extraction, about 0.238 ns at ss.
# Sign-off's extraction, which this stage reads, gave the same leaves 7% to 10% less, so a leaf
# is resized from 0.21 ns. Tree nets are held to the SDC's 0.5 ns less the repair's tenth.
set eco_clock_pin_slew 0.21
set eco_clock_net_slew 0.45

# timing check
# Hold is judged on sign-off's extraction first and on the flow's own in the rounds below, which
# read the interpolator inputs at ff up to 30 ps lower; CI's slack gate reads the flow's figure
# after the fill.
set eco_setup_margin 0.0
set eco_hold_margin 0.0
set eco_round_hold_margin 0.005
# setup slack that an end must have to take a hold buffer
set eco_hold_setup_room 0.2

# detailed route
set eco_antenna_rounds 3

# rounds of slew repair on the routed wires
set eco_slew_rounds 2
