s/out_valid <= 1'b0;/out_valid <= 1'b1;/
