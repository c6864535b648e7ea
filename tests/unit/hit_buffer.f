tests/unit/hit_buffer_tb.sv
rtl/hit_buffer.sv
rtl/clock_gate.sv
