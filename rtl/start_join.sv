module start_join (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_opens,
  input  logic [31:0] window_offset,
  input  logic [4:0]  window_shift,

  input  logic        lookup_valid,
  input  logic        in_valid,
  input  logic [15:0] in_fine,
  input  logic [23:0] coarse,

  output logic [39:0] start_time,
  output logic [4:0]  start_shift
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

  logic [1:0]       queue_count;
  logic [1:0]       queue_kept;
  logic [1:0][31:0] queue_offset;
  logic [1:0][4:0]  queue_shift;
  logic [39:0]      window_base;

  // window queue, written when a start opens and read at its join, head in entry 0
  assign queue_kept = queue_count - {1'b0, in_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_kept + {1'b0, start_opens};
    end
  end

  always_ff @(posedge clk) begin
    if (start_opens && queue_kept == 2'd0) begin
      queue_offset[0] <= window_offset;
      queue_shift[0]  <= window_shift;
    end else if (in_valid) begin
      queue_offset[0] <= queue_offset[1];
      queue_shift[0]  <= queue_shift[1];
    end
    if (start_opens && queue_kept == 2'd1) begin
      queue_offset[1] <= window_offset;
      queue_shift[1]  <= window_shift;
    end
  end

  // E5: window base
  // The ones below the coarse count and the carry in add one to it, because the join on the next
  // edge takes the live count, which is one more by then.
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      window_base <= prefix_add({coarse, 16'hffff}, {8'd0, queue_offset[0]}, 1'b1);
    end
  end

  // E6: start time = coarse * 2^16 - fine + offset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_time  <= 40'd0;
      start_shift <= 5'd0;
    end else if (in_valid) begin
      start_time  <= prefix_add(window_base, ~{24'd0, in_fine}, 1'b1);
      start_shift <= queue_shift[0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(start_opens && !in_valid && queue_count == 2'd2))
    else $error("start_join: window queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !((lookup_valid || in_valid) && queue_count == 2'd0))
    else $error("start_join: window queue read empty");

endmodule
