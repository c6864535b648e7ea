`timescale 1ns/1ps

module flight_calc_tb;

  localparam int SWEEPS = 400;
  localparam logic [40:0] SPAN = 41'h100_0000_0000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  // E5 inputs; the coarse count is driven here so that sweeps can start anywhere, the wrap included
  logic [23:0] coarse = '0;
  logic        start_valid = 1'b0;
  logic [15:0] start_fine = '0;
  logic        in_valid = 1'b0;
  logic        in_set = 1'b0;
  logic [15:0] in_fine = '0;
  logic [7:0]  in_code = '0;
  logic [31:0] offset = '0;
  logic [4:0]  shift = '0;
  logic        cd_mode = 1'b0;
  logic [3:0]  cd_channel = '0;

  logic [39:0] start_time;
  logic        out_valid;
  logic        out_set;
  logic [10:0] out_bin;
  logic [23:0] counter;

  always #5 clk = ~clk;

  coarse_counter u_counter (
    .clk    (clk),
    .rst_n  (rst_n),
    .coarse (counter)
  );

  start_join u_start (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (start_valid),
    .in_fine    (start_fine),
    .coarse     (coarse),
    .start_time (start_time)
  );

  flight_calc u_flight (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_set     (in_set),
    .in_fine    (in_fine),
    .in_code    (in_code),
    .coarse     (coarse),
    .start_time (start_time),
    .offset     (offset),
    .shift      (shift),
    .cd_mode    (cd_mode),
    .cd_channel (cd_channel),
    .out_valid  (out_valid),
    .out_set    (out_set),
    .out_bin    (out_bin)
  );

  typedef struct packed {
    logic        valid;
    logic        set;
    logic [10:0] bin;
  } expect_t;

  expect_t     expected[$];
  logic [39:0] model_start = '0;
  logic [23:0] model_counter = 24'd1;

  int passed = 0;
  int failed = 0;
  int binned = 0;
  int outside = 0;
  int edges_hit = 0;
  int wraps = 0;
  int same_cycle = 0;
  int density = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("flight_calc_tb: mismatch at %0t: %s", $time, what);
    end
  endtask

  function automatic logic [39:0] hit_time(input logic [23:0] count, input logic [15:0] fine);
    return 40'({count, 16'd0} - 40'(fine));
  endfunction

  // one cycle: check the E8 outputs, then drive the next E5 inputs
  task automatic step(input bit start, input logic [15:0] start_value, input bit stop,
                      input logic [15:0] stop_value, input logic [23:0] count);
    expect_t     entry;
    logic [39:0] distance;
    logic [39:0] limit;
    logic [7:0]  code;
    @(negedge clk);

    if (expected.size() == 3) begin
      entry = expected.pop_front();
      check(out_valid === entry.valid, "out_valid");
      check(out_set === entry.set, "out_set");
      if (entry.valid)
        check(out_bin === entry.bin, $sformatf("out_bin %0d, expected %0d", out_bin, entry.bin));
    end

    if (rst_n) begin
      check(counter === model_counter, $sformatf("coarse counter %h, expected %h", counter, model_counter));
      model_counter++;
    end

    code        = 8'($urandom_range(128));
    coarse      = count;
    start_valid = start;
    start_fine  = start_value;
    in_valid    = stop;
    in_set      = 1'($urandom_range(1));
    in_fine     = stop_value;
    in_code     = code;

    // a start joined on this edge is seen by a stop joined on the same edge
    if (start)
      model_start = hit_time(count, start_value);
    distance = hit_time(count, stop_value) - model_start - 40'(offset);
    limit    = 40'd1 << (11 + shift);

    entry.valid = stop && (cd_mode || distance < limit);
    entry.set   = in_set;
    entry.bin   = cd_mode ? {cd_channel, (code == 8'd128) ? 7'd127 : code[6:0]} : 11'(distance >> shift);
    expected.push_back(entry);

    if (stop && !cd_mode) begin
      if (distance < limit)
        binned++;
      else
        outside++;
      if (distance == limit - 1 || distance == limit || distance == 0 || distance == '1)
        edges_hit++;
      if (start && stop)
        same_cycle++;
    end
    if (stop && cd_mode)
      density++;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      step(1'b0, '0, 1'b0, '0, coarse + 24'd1);
  endtask

  // a stop that lands at distance d from the start after the offset
  task automatic stop_at(input logic [39:0] distance);
    logic [40:0] target;
    logic [23:0] count;
    logic [39:0] fine;
    target = {1'b0, model_start} + {9'd0, offset} + {1'b0, distance};
    target = target % SPAN;
    count  = 24'((target + 41'hffff) >> 16);
    fine   = {count, 16'd0} - target[39:0];
    if (count < coarse)
      wraps++;
    step(1'b0, '0, 1'b1, fine[15:0], count);
  endtask

  function automatic logic [39:0] random_distance(input logic [39:0] limit);
    case ($urandom_range(9))
      0: return limit - 40'd1;
      1: return limit;
      2: return 40'd0;
      3: return '1;
      4: return limit + 40'($urandom_range(1000));
      5: return 40'({$urandom, $urandom});
      6: return -40'($urandom_range(1 << 20));
      default: return 40'({$urandom, $urandom}) % limit;
    endcase
  endfunction

  initial begin
    bit coarse_wrap;
    coarse_wrap = $test$plusargs("coarse_wrap");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(4);

    // full period of the coarse counter
    if (coarse_wrap) begin
      repeat (1 << 24)
        idle(1);
    end

    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      logic [39:0] limit;

      // settings change only while the pipeline is empty
      idle(4);
      cd_mode    = (sweep % 8 == 7);
      cd_channel = 4'($urandom_range(10));
      shift      = (sweep % 5 == 0) ? 5'd24 : (sweep % 5 == 1) ? 5'd0 : 5'($urandom_range(24));
      case (sweep % 4)
        0: offset = '0;
        1: offset = '1;
        default: offset = $urandom;
      endcase
      limit = 40'd1 << (11 + shift);

      // start anywhere, often just below the wrap of the coarse count
      if (sweep % 3 == 0)
        step(1'b1, 16'($urandom), 1'b0, '0, 24'hffffff - 24'($urandom_range(40)));
      else
        step(1'b1, 16'($urandom), 1'b0, '0, 24'($urandom));

      // a stop beside the start, then stops at chosen distances
      step(1'b1, 16'($urandom), 1'b1, 16'($urandom), coarse + 24'd1);
      for (int i = 0; i < 30; i++) begin
        if ($urandom_range(4) == 0)
          step(1'b0, '0, 1'b1, 16'($urandom), 24'($urandom));
        else if ($urandom_range(9) == 0)
          idle(1);
        else
          stop_at(random_distance(limit));
      end
    end

    idle(4);

    check(binned > 2000 && outside > 2000, $sformatf("%0d binned and %0d outside", binned, outside));
    check(edges_hit > 400, $sformatf("only %0d stops at the window edges", edges_hit));
    check(wraps > 100, $sformatf("only %0d stops across the coarse wrap", wraps));
    check(same_cycle > 100, "too few stops beside a start");
    check(density > 500, "too few code-density hits");

    $display("flight_calc_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  end

  always @(negedge clk) begin
    if (rst_n && $isunknown({out_valid, out_set})) begin
      failed++;
      $display("flight_calc_tb: unknown control output at %0t", $time);
    end
  end

endmodule
