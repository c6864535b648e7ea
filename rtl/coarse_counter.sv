module coarse_counter (
  input  logic        clk,
  input  logic        rst_n,
  output logic [23:0] coarse
);

  logic [23:0] ones_up_to;

  // increment carries by prefix and
  always_comb begin
    ones_up_to = coarse;
    for (int span = 1; span < 24; span = span * 2) begin
      for (int i = 23; i >= span; i--)
        ones_up_to[i] = ones_up_to[i] & ones_up_to[i - span];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse <= 24'd0;
    end else begin
      coarse <= coarse ^ {ones_up_to[22:0], 1'b1};
    end
  end

endmodule
