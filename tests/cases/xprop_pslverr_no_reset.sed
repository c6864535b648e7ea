/if (!prst_n) begin/,/end else begin/{
  /pslverr <= 1'b0;/d
}
