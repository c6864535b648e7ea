module port_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] therm_in,
  input  logic         hit_in,
  output logic [127:0] therm_q,
  output logic         hit_q
);

  logic therm_clk;

  // thermometer register clocked only on a strobe
  clock_gate u_gate (
    .clk         (clk),
    .enable      (hit_in),
    .test_enable (scan_en),
    .gated_clk   (therm_clk)
  );

  always_ff @(posedge therm_clk) begin
    therm_q <= therm_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
    end else begin
      hit_q <= hit_in;
    end
  end

endmodule
