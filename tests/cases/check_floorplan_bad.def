VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN asmara_tdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1000000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 3000 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 984640 FS DO 3000 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
- g_table\[0\].u_table.u_sram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 100000 100000 ) E ;
- g_bank\[0\].g_set\[0\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + PLACED ( 700123 500000 ) N + HALO 30000 30000 30000 30000 ;
- u_inverter sky130_fd_sc_hd__inv_1 + PLACED ( 690000 520000 ) N ;
END COMPONENTS
PINS 5 ;
- tdc_clk + NET tdc_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 500000 0 ) N ;
- ip_stop_hit[0] + NET ip_stop_hit[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 600000 0 ) N ;
- rd_data[0] + NET rd_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 500000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER met5 ( -800 0 ) ( 800 1600 ) + PLACED ( 900000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 1000000 0 ) N ;
END PINS
NETS 5 ;
- tdc_clk ( PIN tdc_clk ) ;
- ip_stop_hit[0] ( PIN ip_stop_hit[0] ) ( u_inverter A ) ;
- rd_data[0] ( PIN rd_data[0] ) ( u_inverter Y ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_en ( PIN scan_en ) ;
END NETS
END DESIGN
