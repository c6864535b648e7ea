VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN asmara_tdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 700000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 3000 BY 1 STEP 460 0 ;
ROW ROW_249 unithd 10120 688160 FS DO 3000 BY 1 STEP 460 0 ;
COMPONENTS 15 ;
    - g_table\[0\].u_table.u_sram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 100000 150000 ) N + HALO 30000 30000 30000 30000 ;
    - g_bank\[1\].u_bank.g_set\[0\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 700000 140000 ) N + HALO 30000 30000 30000 30000 ;
    - g_encoder\[0\].u_encoder.code_q\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 38080 ) N ;
    - g_flight\[3\].u_flight.fine_q\[1\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 40800 ) FS ;
    - g_table\[0\].u_table.addr_q\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 609280 ) N ;
    - u_regfile.ctrl_q\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 301920 ) FS ;
    - input1 sky130_fd_sc_hd__buf_2 + PLACED ( 20240 299200 ) N ;
    - rebuffer1 sky130_fd_sc_hd__buf_2 + PLACED ( 620080 301920 ) FS ;
    - clkbuf_0_tdc_clk sky130_fd_sc_hd__clkbuf_4 + PLACED ( 620080 299200 ) N ;
    - g_flight\[2\].u_flight.fine_q\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 620080 38080 ) N ;
    - u_readout.data_q\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 620080 40800 ) FS ;
    - g_buffer\[1\].u_buffer.g_queue\[2\].head_q\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 620080 609280 ) N ;
    - _101_ sky130_fd_sc_hd__nand2_1 + PLACED ( 620080 500480 ) N ;
    - u_crossbar.out_q\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1200140 609280 ) N ;
    - g_bank\[1\].u_bank.add_q\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1200140 38080 ) N ;
END COMPONENTS
PINS 5 ;
    - tdc_clk + NET tdc_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -300 -150 ) ( 300 150 )
      + PLACED ( 300 300000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 -300 ) ( 70 300 )
      + PLACED ( 300000 300 ) N ;
    - rd_data[0] + NET rd_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met3 ( -300 -150 ) ( 300 150 )
      + PLACED ( 1399700 400000 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER met4 ( -800 -800 ) ( 800 800 )
      + FIXED ( 50800 689280 ) N ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER met4 ( -800 -800 ) ( 800 800 )
      + FIXED ( 640800 689280 ) N ;
END PINS
SPECIALNETS 2 ;
    - VPWR ( * VPWR ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 50800 10880 ) ( 50800 690880 )
      NEW met4 1600 + SHAPE STRIPE ( 900800 10880 ) ( 900800 690880 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 100000 ) ( 1390120 100000 ) ;
    - VGND ( * VGND ) + USE GROUND
      + ROUTED met4 1600 + SHAPE STRIPE ( 640800 10880 ) ( 640800 690880 )
      NEW met5 1600 + SHAPE STRIPE ( 10120 600800 ) ( 1390120 600800 ) ;
END SPECIALNETS
NETS 15 ;
    - enc_code ( g_encoder\[0\].u_encoder.code_q\[0\] Q ) ( g_table\[0\].u_table.addr_q\[0\] D ) + USE SIGNAL ;
    - table_fine ( g_table\[0\].u_table.addr_q\[0\] Q ) ( rebuffer1 A ) + USE SIGNAL ;
    - table_fine_buffered ( rebuffer1 X ) ( g_flight\[2\].u_flight.fine_q\[0\] D )
      ( g_buffer\[1\].u_buffer.g_queue\[2\].head_q\[0\] D ) + USE SIGNAL ;
    - head ( g_buffer\[1\].u_buffer.g_queue\[2\].head_q\[0\] Q ) ( _101_ A ) + USE SIGNAL ;
    - ctrl ( u_regfile.ctrl_q\[0\] Q ) ( _101_ B ) + USE SIGNAL ;
    - grant ( _101_ Y ) ( u_crossbar.out_q\[0\] D ) + USE SIGNAL ;
    - bank_valid ( u_crossbar.out_q\[0\] Q ) ( g_bank\[1\].u_bank.add_q\[0\] D ) + USE SIGNAL ;
    - fine_read ( g_table\[0\].u_table.u_sram.u_macro dout1[0] ) ( g_flight\[3\].u_flight.fine_q\[1\] D ) + USE SIGNAL ;
    - bank_addr ( g_bank\[1\].u_bank.add_q\[0\] Q ) ( g_bank\[1\].u_bank.g_set\[0\].u_sram.u_macro addr1[0] ) + USE SIGNAL ;
    - tdc_clk ( PIN tdc_clk ) ( input1 A ) + USE SIGNAL ;
    - clk_in ( input1 X ) ( clkbuf_0_tdc_clk A ) + USE SIGNAL ;
    - clk_tree ( clkbuf_0_tdc_clk X ) ( g_encoder\[0\].u_encoder.code_q\[0\] CLK ) ( g_table\[0\].u_table.addr_q\[0\] CLK )
      ( u_regfile.ctrl_q\[0\] CLK ) ( g_flight\[2\].u_flight.fine_q\[0\] CLK ) ( u_readout.data_q\[0\] CLK )
      ( g_buffer\[1\].u_buffer.g_queue\[2\].head_q\[0\] CLK ) ( u_crossbar.out_q\[0\] CLK ) ( g_bank\[1\].u_bank.add_q\[0\] CLK )
      ( g_flight\[3\].u_flight.fine_q\[1\] CLK ) ( g_table\[0\].u_table.u_sram.u_macro clk0 )
      ( g_bank\[1\].u_bank.g_set\[0\].u_sram.u_macro clk0 ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( g_buffer\[1\].u_buffer.g_queue\[2\].head_q\[0\] SCE ) + USE SIGNAL ;
    - rd_data[0] ( u_readout.data_q\[0\] Q ) ( PIN rd_data[0] ) + USE SIGNAL ;
    - flight_code ( g_flight\[3\].u_flight.fine_q\[1\] Q ) ( g_encoder\[0\].u_encoder.code_q\[0\] D ) + USE SIGNAL ;
END NETS
END DESIGN
