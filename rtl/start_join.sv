module start_join (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_fine,
  input  logic [23:0] coarse,
  output logic [39:0] start_time
);

  // Kogge-Stone adder, 40 bits with carry in
  function automatic logic [39:0] prefix_add(input logic [39:0] a, input logic [39:0] b, input logic carry_in);
    logic [39:0] generate_bits;
    logic [39:0] propagate_bits;
    logic [39:0] half_sum;
    half_sum          = a ^ b;
    generate_bits     = a & b;
    propagate_bits    = half_sum;
    generate_bits[0]  = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 40; span = span * 2) begin
      for (int i = 39; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return half_sum ^ {generate_bits[38:0], carry_in};
  endfunction

  // start time = coarse * 2^16 - fine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_time <= 40'd0;
    end else if (in_valid) begin
      start_time <= prefix_add({coarse, 16'd0}, ~{24'd0, in_fine}, 1'b1);
    end
  end

endmodule
