# design
set design_top $::env(FLOW_TOP)
set thread_count 8
set table_master sky130_sram_1kbyte_1rw1r_32x256_8
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set table_index_pattern {table\D*?(\d+)}
set bank_index_pattern {bank\D*?(\d+)}
set set_index_pattern {set\D*?(\d+)}
set macro_supply_pins {vccd1 vssd1}
set power_net VPWR
set ground_net VGND

# corners
set corners {slow fast}

# routing
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2

# floorplan outline
set utilization_target 0.56
set utilization_tolerance 0.02
set aspect_ratio 1.3
set core_margin 10.0
set site_name unithd

# floorplan macros
set macro_halo 30.0
set macro_orientations {N FN FS S}
set table_orientation N
set bank_orientation {N N}
set min_row_length 14.0
# The west band holds every channel's capture registers and encoder, about 90,000 um2 with
# scan, and the north-south wires of the rows beside it. At 60 um its vertical tracks beside
# bank row 2 overflowed in global routing by about 5%, so it is 90 um.
set west_band_width 90.0
# Narrow SRAM edges carry at most ten connected pins (address, select, write enable and
# clock), so neighbours face each other across halos with no rows between them.
set narrow_edge_pins 16
set shared_halo 0
set east_flush 0
# Wires between the central band and the rows cross each bank row in the west band and the
# gaps beside the narrow edges. With 60 um gaps the global route counted 917 nets across row 2
# on 837 tracks. With 120 um between the sets, the gap beside the tables still overflowed and
# the one between the sets did not. At 90 um beside the tables the layout routed, but the west
# band's southern clock branch ran 0.56 ns edges at the slow corner, over the 0.5 ns limit, and
# the skew came within 9 ps of its limit, so it is 120 um.
set table_bank_gap_min 120.0
set set_gap_min 90.0
set track_usage 0.5
set horizontal_track_pitches {0.34 0.68}
set vertical_track_pitches {0.46 0.92}
# SRAM top edges 0.8 and 1.5 um above a 6.9 um line routed, 2.5 and 3.6 overflowed. A
# window of 0.1 to 1.5 um is met within seven rows.
set sram_top_pitch 6.9
set sram_top_offset 0.8
set sram_top_tolerance 0.7
set channel_mouth_depth 40.0
set central_table_lane 10.88
# Rows is the signed-off arrangement. Columns, with the bank SRAMs upright and every channel
# opening onto the central band, is a trial option, off by default, judged at placement and
# global route.
set arrangement rows
set column_orientations {{R90 MXR90} {MYR90 R270}}
# An upright bank SRAM's lower power ring side lies 4.76 to 6.5 um above its lower edge. The
# columns arrangement takes a met5 pitch of 27.56 um, which puts the upper ground side 24.5
# pitches above it.
set upright_power_side 5.63
set column_write_gap 90.0
set column_read_gap 60.0
set column_east_gap 30.0
set column_table_gap 60.0
set column_channels_closed 0
set column_tables_east 0
# the APB bridge and the south pins' buffers stand below the south columns
set column_bottom_gap 63.5
set column_south_ports_west 0

# floorplan pins
set pin_corner_keepout 20.0
set readout_pins {rd_data rd_valid rd_last rd_ready}
set readout_outputs {rd_data* rd_valid rd_last}
set readout_ready rd_ready
# the readout's port registers stand in a region this deep beside their pins
set readout_region readout_ports
set readout_region_depth 60.0
set readout_region_margin 20.0
set apb_pins {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr irq sweep_trig rst_n}
set scan_pins {scan_en test_mode scan_in scan_out}

# taps and ties
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0
set tie_master sky130_fd_sc_hd__conb_1
set tie_separation 5.0

# power grid
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 27.14
set met4_strap_offset 13.57
set met5_strap_width 1.6
set met5_strap_pitch 27.2
set met5_strap_offset 13.6
set macro_grid_halo 2.0

# placement
set place_density 0.55
set place_density_margin 0.10
set place_density_max 0.85
set place_utilization_max 0.70
set setup_margin 0.0
set functional_case {scan_en 0 test_mode 0}
# Timing-driven placement buffered and sized on its rough places at 30% and 18% overflow, 29%
# of the cell area, of which the repairs on the final places took back 14,000 buffers. Left to
# the repairs after placement, the cells took 2.5% less area and the tree 0.3 ns less delay.
set placement_repair_overflow 0
set scan_enable_fanout_max 32

# spare cells
# One cluster builds a status bit with its set, write-one clear and interrupt enable, a counter
# bit and a read multiplexer term, and drives two new wires of up to 250 um. The registers are
# scan cells off the chains, so a change can splice the ones it uses into a chain in metal.
set spare_cluster {
  sky130_fd_sc_hd__sdfrtp_1 3
  sky130_fd_sc_hd__inv_1 2
  sky130_fd_sc_hd__nand2_1 2
  sky130_fd_sc_hd__nor2_1 1
  sky130_fd_sc_hd__and2_1 1
  sky130_fd_sc_hd__or2_1 1
  sky130_fd_sc_hd__a21oi_1 1
  sky130_fd_sc_hd__o21ai_1 1
  sky130_fd_sc_hd__mux2_1 1
  sky130_fd_sc_hd__xor2_1 1
  sky130_fd_sc_hd__buf_2 2
}
set spare_prefix spare_
# Sites cover the registers at 140 um, which leaves 10 um of the 150 um reach for legalization
# and for the cluster's own spread (6 um in the first placements).
# Registers and latches have a cluster within reach. Clock gates do not, since a change to a
# gate's enable is made in the logic that drives it.
set spare_register_pattern {^sky130_fd_sc_hd__(s?e?df|dlx|dlr)}
set spare_radius 140.0
set spare_reach 150.0
set spare_grid 25.0
set spare_row_height 2.72
set spare_area_min 0.01
set spare_area_max 0.03
set spare_clock_port tdc_clk
set spare_high_pins {RESET_B SET_B}
# scan
set scan_chain_count 16
set scan_balance 0.05

# a level's own settings, then a trial run's from a file of its own
set level_settings [file join [file dirname [info script]] settings_$design_top.tcl]
if {[file exists $level_settings]} {
  source $level_settings
}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
