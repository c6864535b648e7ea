rtl/clock_gate.sv
rtl/port_capture.sv
rtl/therm_encoder.sv
tests/unit/therm_encoder_tb.sv
