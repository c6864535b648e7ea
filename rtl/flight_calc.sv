module flight_calc (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_set,
  input  logic [15:0] in_fine,
  input  logic [7:0]  in_code,
  input  logic [23:0] coarse,

  input  logic [39:0] start_time,
  input  logic [4:0]  start_shift,
  input  logic        cd_mode,
  input  logic [3:0]  cd_channel,

  output logic        out_valid,
  output logic        out_set,
  output logic [10:0] out_bin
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

  logic        join_valid;
  logic        join_set;
  logic [39:0] join_time;
  logic [6:0]  join_code;

  logic        distance_valid;
  logic        distance_set;
  logic [39:0] distance;
  logic [4:0]  distance_shift;
  logic [6:0]  distance_code;

  logic [39:0] shifted;
  logic        in_range;

  // E6: time join
  // The live coarse count is used. Its fixed lag behind the capture edge is the same for the
  // start and every stop, so it cancels in the flight time.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      join_set   <= 1'b0;
    end else begin
      join_valid <= in_valid;
      join_set   <= in_set;
    end
  end

  always_ff @(posedge clk) begin
    join_time <= prefix_add({coarse, 16'd0}, ~{24'd0, in_fine}, 1'b1);
    join_code <= in_code[6:0] | {7{in_code[7]}};
  end

  // E7: time - start, the offset already in the start time
  // The start time and shift are read here, one edge after the joins, so a stop joined on the same
  // edge as the start already sees its window's values.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
      distance_set   <= 1'b0;
    end else begin
      distance_valid <= join_valid;
      distance_set   <= join_set;
    end
  end

  always_ff @(posedge clk) begin
    distance       <= prefix_add(join_time, ~start_time, 1'b1);
    distance_shift <= start_shift;
    distance_code  <= join_code;
  end

  // E8: range check and shift to bin

  assign shifted  = distance >> distance_shift;
  assign in_range = ~|shifted[39:11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_set   <= 1'b0;
    end else begin
      out_valid <= distance_valid && (cd_mode || in_range);
      out_set   <= distance_set;
    end
  end

  always_ff @(posedge clk) begin
    if (cd_mode) begin
      out_bin <= {cd_channel, distance_code};
    end else begin
      out_bin <= shifted[10:0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) distance_shift <= 5'd24)
    else $error("flight_calc: shift %0d above 24", distance_shift);

endmodule
