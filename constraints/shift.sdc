# clocks
# the tester drives both clocks at 25 MHz during shift
create_clock -name tdc_clk -period 40.0 [get_ports tdc_clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# test mode bypasses the reset synchronizers with the reset pins
set_case_analysis 1 [get_ports test_mode]
# every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

# tdc_clk: scan ports, south
# the tester drives scan_in and strobes scan_out with a quarter of the 40 ns shift period for itself and the board
set tdc_edge [at_mean_arrival tdc_clk]
set_input_delay {*}$tdc_edge -max 10.0 [get_ports scan_in*]
set_input_delay {*}$tdc_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$tdc_edge -max 10.0 [get_ports scan_out*]
set_output_delay {*}$tdc_edge -min 0.0 [get_ports scan_out*]
# scan_en changes with the same tester timing as scan_in
set_input_delay {*}$tdc_edge -max 10.0 [get_ports scan_en]
set_input_delay {*}$tdc_edge -min 0.0 [get_ports scan_en]

# tdc_clk: functional ports keep their functional budgets
set interpolators [get_ports {ip_start_therm* ip_start_hit ip_stop_therm* ip_stop_hit*}]
set_input_delay {*}$tdc_edge -max 3.5 $interpolators
set_input_delay {*}$tdc_edge -min 0.0 $interpolators
set_input_delay {*}$tdc_edge -max 4.0 [get_ports sweep_trig]
set_input_delay {*}$tdc_edge -min 0.0 [get_ports sweep_trig]
set readout [get_ports {rd_data* rd_valid rd_last}]
set_output_delay {*}$tdc_edge -max 5.0 $readout
set_output_delay {*}$tdc_edge -min 0.0 $readout
set_input_delay {*}$tdc_edge -max 5.0 [get_ports rd_ready]
set_input_delay {*}$tdc_edge -min 0.0 [get_ports rd_ready]

# pclk: apb, south
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb_edge -max 8.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_output_delay {*}$apb_edge -max 8.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# resets
# in test mode rst_n and presetn reach every flop's reset through the synchronizer bypass; the tester
# holds them for a shift period around each change, so half of it bounds the assertion
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n presetn}]
# reset inputs have no launching clock, so hold does not apply
set_false_path -hold -from [get_ports {rst_n presetn}]

# tdc_clk and pclk
# The tester drives both clocks in phase during shift, so they are timed as related here, and
# setup and hold are checked through every lockup latch where a chain changes clock.

# bridge crossings
# The bridge's request, acknowledge and held words reach the other clock's registers and tables
# only under its handshake, which never completes in shift, and no scan flop takes its D input
# then. Their hold checks stay off as in the functional mode, and setup is timed at the shift period.
set_false_path -hold -from [get_cells {*u_bridge_pclk.req* *u_bridge_pclk.held_*}] -to [get_clocks tdc_clk]
# likewise from the tdc_clk half and the interrupt level back to pclk
set_false_path -hold -from [get_cells {*u_bridge_tdc.ack* *u_bridge_tdc.held_* *u_regfile.irq_pending*}] -to [get_clocks pclk]
