# clocks
# the 125 MHz grade (mode func125) reads this file with TDC_PERIOD at 8.0; every other figure stays
set tdc_period 10.0
if {[info exists ::env(TDC_PERIOD)]} {
    set tdc_period $::env(TDC_PERIOD)
}
create_clock -name tdc_clk -period $tdc_period [get_ports tdc_clk]
set pclk_period 20.0
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# functional mode runs with the scan muxes on their data inputs and the reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]
# clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {tdc_clk pclk}]
set_load 0.010 [all_outputs]

# derates and slew
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM macros have a typical view only, so their delays carry 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
# 0.5 ns is the SRAM view's own default; it stands in for the 0.04 ns on the address and mask pins, which no cell meets
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# tdc_clk: interpolator buses, west
set tdc_edge [at_mean_arrival tdc_clk]
set interpolators [get_ports {ip_start_therm* ip_start_hit ip_stop_therm* ip_stop_hit*}]
set_input_delay {*}$tdc_edge -max 3.5 $interpolators
set_input_delay {*}$tdc_edge -min 0.0 $interpolators

# tdc_clk: sweep trigger, south
set_input_delay {*}$tdc_edge -max 4.0 [get_ports sweep_trig]
set_input_delay {*}$tdc_edge -min 0.0 [get_ports sweep_trig]

# tdc_clk: readout, east
set readout [get_ports {rd_data* rd_valid rd_last}]
set_output_delay {*}$tdc_edge -max 5.0 $readout
set_output_delay {*}$tdc_edge -min 0.0 $readout
# the sink returns rd_ready from a register over the same wires, so it gets the 5 ns of the readout outputs
set_input_delay {*}$tdc_edge -max 5.0 [get_ports rd_ready]
set_input_delay {*}$tdc_edge -min 0.0 [get_ports rd_ready]

# tdc_clk: scan ports, idle here
# the tester's quarter of the shift period, scaled to tdc_clk: 2.5 ns
set_input_delay {*}$tdc_edge -max 2.5 [get_ports scan_in*]
set_input_delay {*}$tdc_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$tdc_edge -max 2.5 [get_ports scan_out*]
set_output_delay {*}$tdc_edge -min 0.0 [get_ports scan_out*]

# pclk: apb, south
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb_edge -max 8.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
# the master's capture registers sit behind the same 8 ns of wiring and logic as its outputs, leaving 12 ns inside
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_output_delay {*}$apb_edge -max 8.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# resets
# rst_n and presetn assert asynchronously and release through reset synchronizers, so they carry no clock;
# one tdc_clk period bounds the assertion at every synchronizer and leaves the hold check out
set_max_delay -ignore_clock_latency $tdc_period -from [get_ports {rst_n presetn}]
# reset inputs have no launching clock, so hold does not apply
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings between tdc_clk and pclk
# the bridge's request and acknowledge, the interrupt level and the resets enter two-stage synchronizers;
# one tdc_clk period, the shorter clock, bounds each synchronizer input
set_max_delay -ignore_clock_latency $tdc_period -from [get_clocks tdc_clk] -to [get_clocks pclk]
# the same bound from pclk back to tdc_clk
set_max_delay -ignore_clock_latency $tdc_period -from [get_clocks pclk] -to [get_clocks tdc_clk]
# The held words are named as the flat netlist names them, below the derivative's wrapper too.
# Before synthesis has flattened the design they match nothing, and the bounds above hold them
# instead.
set request_words [get_cells -quiet {*u_bridge_pclk.held_*}]
set response_words [get_cells -quiet {*u_bridge_tdc.held_*}]
if {[llength $request_words] && [llength $response_words]} {
    # a transfer's held address, data and direction are loaded on or before the pclk edge that raises
    # the request, and the tdc_clk half uses them on the edge after the request leaves its second
    # synchronizer stage, at least two tdc_clk periods later; 1 ns of that is kept for the skew between
    # the stages and the capturing registers
    set_max_delay -ignore_clock_latency [expr {2.0 * $tdc_period - 1.0}] -from $request_words -to [get_clocks tdc_clk]
    # read data and error are loaded with the acknowledge, which the pclk half uses after two stages of
    # its own, so they get two pclk periods less the same 1 ns
    set_max_delay -ignore_clock_latency [expr {2.0 * $pclk_period - 1.0}] -from $response_words -to [get_clocks pclk]
}
# the clocks are asynchronous, so hold between them has no meaning; the bounds above stay
set_false_path -hold -from [get_clocks tdc_clk] -to [get_clocks pclk]
# likewise no hold check from pclk back to tdc_clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks tdc_clk]
