rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x32.sv
rtl/sram_512x32.sv
rtl/port_capture.sv
rtl/therm_encoder.sv
rtl/correction_table.sv
rtl/coarse_counter.sv
rtl/start_join.sv
rtl/flight_calc.sv
rtl/hit_buffer.sv
rtl/crossbar.sv
rtl/hist_bank.sv
rtl/readout.sv
rtl/sweep_ctrl.sv
rtl/regfile.sv
rtl/apb_bridge_pclk.sv
rtl/apb_bridge_tdc.sv
rtl/asmara_tdc.sv
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tests/unit/asmara_tdc_smoke_tb.sv
