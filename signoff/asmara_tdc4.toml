include = ["signoff/asmara_tdc4.limits.toml", "signoff/include/asmara_tdc_checks.toml"]
design = "designs/asmara_tdc4.json"

# layout stage that is signed off; the ECO reads the parasitics of 6_final
[vars]
stage = "7_eco"
flow = "build/asmara_tdc4/flow"
# power is signed off at 100 MHz; signoff-power125 sets these for the 125 MHz grade
power_mode = "func"
power_args = ""

[files]
synth = "build/asmara_tdc4/synth/asmara_tdc4.v"
def = "$flow/$stage.def"
gds = "$flow/$stage.gds"

[[extra_bench]]
top = "asmara_tdc4_power_tb"
files = ["model/tdc_model_pkg.sv", "tests/power/tdc_power_bench.sv", "tests/derivative/asmara_tdc4_power_tb.sv"]
plusargs = ["+test=registers", "+test=counters", "+test=memories", "+test=saturation", "+test=window_write",
            "+test=readout_stall", "+test=cd_source_switch", "+test=short_windows"]
