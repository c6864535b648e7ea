/data_out    <= '0;/d
/data_out    <= first_stage;/d
/^endmodule/i\
  always_ff @(posedge clk) begin\
    data_out <= first_stage;\
  end\

