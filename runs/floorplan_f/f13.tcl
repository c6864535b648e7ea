# arrangement F, run F13
set arrangement columns
set macro_orientations {N FS R90 MXR90 MYR90 R270}
set met5_strap_pitch 27.56
set upright_power_side 5.63
set column_channels_closed 1
set column_tables_east 1
set west_band_width 120
set column_bottom_gap 30.0
set column_south_ports_west 1
set thread_count 7
