# the second stage loses its reset, so it holds its power-up value until the first edge
/data_out    <= '0;/d
/data_out    <= first_stage;/d
/^endmodule/i\
  always_ff @(posedge clk) begin\
    data_out <= first_stage;\
  end\

