/first_stage <= '0;/d
/first_stage <= data_in;/d
/^endmodule/i\
  always_ff @(posedge clk) begin\
    first_stage <= data_in;\
  end\

