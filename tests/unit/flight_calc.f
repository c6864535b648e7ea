rtl/coarse_counter.sv
rtl/start_join.sv
rtl/flight_calc.sv
tests/unit/flight_calc_tb.sv
