include = ["signoff/asmara_tdc.limits.toml", "signoff/include/asmara_tdc_checks.toml"]
name = "asmara_tdc-eco"
design = "$src/design.json"

# release 1.2: the patched sources, their synthesis, and the metal-only change on the base layout
[vars]
src = "build/eco/src"
stage = "8_change"
flow = "build/flow"

[files]
synth = "build/eco/synth/asmara_tdc.v"
def = "$flow/$stage.def"
gds = "$flow/$stage.gds"

# the base layout with its spare cells; the change may rewire them in metal and vias only
[frozen]
start = "$flow/7_eco.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

# a metal-only change: no base cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the touched nets and the neighbours whose tracks the router takes for them
[[goal]]
figure = "nets_rerouted"
max = 250
