tests/unit/crossbar_tb.sv
rtl/crossbar.sv
