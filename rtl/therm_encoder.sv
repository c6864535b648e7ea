module therm_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_set,
  input  logic [127:0] therm,
  output logic         out_valid,
  output logic         out_set,
  output logic [7:0]   code
);

  // full adder, as sum and carry
  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  // ones count of seven bits in three adder levels
  function automatic logic [2:0] count7(input logic [6:0] bits);
    logic [1:0] low;
    logic [1:0] high;
    logic [1:0] ones;
    logic [1:0] twos;
    low  = full_add(bits[0], bits[1], bits[2]);
    high = full_add(bits[3], bits[4], bits[5]);
    ones = full_add(low[0], high[0], bits[6]);
    twos = full_add(low[1], high[1], ones[1]);
    return {twos, ones[0]};
  endfunction

  // carry-save layer on 8-bit rows, {carry, sum}
  function automatic logic [15:0] compress(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    logic [7:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[6:0], 1'b0, a ^ b ^ c};
  endfunction

  // Kogge-Stone adder, 8 bits
  function automatic logic [7:0] prefix_add(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] generate_bits;
    logic [7:0] propagate_bits;
    logic [7:0] half_sum;
    half_sum       = a ^ b;
    generate_bits  = a & b;
    propagate_bits = half_sum;
    for (int span = 1; span < 8; span = span * 2) begin
      for (int i = 7; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return half_sum ^ {generate_bits[6:0], 1'b0};
  endfunction

  // ones count of sixteen bits: two 7:3 counters, a carry-save layer and a short prefix add
  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [2:0]  first;
    logic [2:0]  second;
    logic [1:0]  pair;
    logic [15:0] rows;
    logic [7:0]  total;
    first  = count7(bits[6:0]);
    second = count7(bits[13:7]);
    pair   = {bits[14] & bits[15], bits[14] ^ bits[15]};
    rows   = compress({5'd0, first}, {5'd0, second}, {6'd0, pair});
    total  = prefix_add(rows[7:0], rows[15:8]);
    return total[4:0];
  endfunction

  logic            stage1_valid;
  logic            stage1_set;
  logic [7:0][4:0] group_count;

  logic [15:0] layer1_a;
  logic [15:0] layer1_b;
  logic [15:0] layer2_a;
  logic [15:0] layer2_b;
  logic [15:0] layer3;
  logic [15:0] layer4;

  // stage 1: ones count of each 16-tap group

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_set   <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage1_set   <= in_set;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++)
      group_count[group] <= count16(therm[16*group +: 16]);
  end

  // stage 2: eight group counts to two rows, then the final add

  assign layer1_a = compress({3'd0, group_count[0]}, {3'd0, group_count[1]}, {3'd0, group_count[2]});
  assign layer1_b = compress({3'd0, group_count[3]}, {3'd0, group_count[4]}, {3'd0, group_count[5]});
  assign layer2_a = compress(layer1_a[7:0], layer1_a[15:8], layer1_b[7:0]);
  assign layer2_b = compress(layer1_b[15:8], {3'd0, group_count[6]}, {3'd0, group_count[7]});
  assign layer3   = compress(layer2_a[7:0], layer2_a[15:8], layer2_b[7:0]);
  assign layer4   = compress(layer3[7:0], layer3[15:8], layer2_b[15:8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_set   <= 1'b0;
    end else begin
      out_valid <= stage1_valid;
      out_set   <= stage1_set;
    end
  end

  always_ff @(posedge clk) begin
    code <= prefix_add(layer4[7:0], layer4[15:8]);
  end

endmodule
