module start_join_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_opens,
  input  logic [31:0] window_offset,
  input  logic [4:0]  window_shift,
  input  logic        lookup_valid,
  input  logic [15:0] in_fine,
  input  logic [23:0] coarse
);

  logic        in_valid;
  logic [39:0] original_time;
  logic [4:0]  original_shift;
  logic [39:0] mutant_time;
  logic [4:0]  mutant_shift;

  // the start's fine stage, as in the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lookup_valid;
    end
  end

  start_join u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_opens   (start_opens),
    .window_offset (window_offset),
    .window_shift  (window_shift),
    .lookup_valid  (lookup_valid),
    .in_valid      (in_valid),
    .in_fine       (in_fine),
    .coarse        (coarse),
    .start_time    (original_time),
    .start_shift   (original_shift)
  );

  start_join_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_opens   (start_opens),
    .window_offset (window_offset),
    .window_shift  (window_shift),
    .lookup_valid  (lookup_valid),
    .in_valid      (in_valid),
    .in_fine       (in_fine),
    .coarse        (coarse),
    .start_time    (mutant_time),
    .start_shift   (mutant_shift)
  );

  // start in reset, which may come again at any time
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen)
      assume (!rst_n);
    else
      assert ({original_time, original_shift} == {mutant_time, mutant_shift});
  end

endmodule
