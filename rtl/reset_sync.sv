module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic [1:0] stages;

  // own domain: asynchronous assertion, release after two edges
  // Other domain's reset: sampled like data, so it asserts and releases on this clock's edges.
  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n) begin
        stages <= 2'b00;
      end else begin
        stages <= {stages[0], 1'b1};
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stages <= {stages[0], async_rst_n};
    end
  end

  // reset pin in test mode
  assign rst_n_out = test_mode ? test_rst_n : stages[1];

endmodule
