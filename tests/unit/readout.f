tests/unit/readout_tb.sv
rtl/readout.sv
rtl/hist_bank.sv
rtl/sram_512x32.sv
rtl/clock_gate.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
