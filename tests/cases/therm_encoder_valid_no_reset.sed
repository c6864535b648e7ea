/out_valid <= 1'b0;/d
/out_valid <= stage1_valid;/d
/^endmodule/i\
  always_ff @(posedge clk) begin\
    out_valid <= stage1_valid;\
  end\

