tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/correction_table.sv
tests/cases/correction_table_misuse_tb.sv
